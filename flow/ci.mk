# ci: sign-off of the sources, the flow through placement, the early sign-off run and the
# floorplan check
CI_OUT ?= build/ci
CI_PLACED = $(RESULTS)/3_place.odb
CI_SETTINGS = --settings flow/$(BLOCK)/config.mk --settings $(WORK)/outline.mk
CI_STEPS = ci-signoff ci-place ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)

ci:
	$(call run_each,$(CI_STEPS),ci)

ci-signoff:
	signoff run signoff/tse.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff

ci-place: place

ci-early:
	signoff run signoff/tse.toml --early $(CI_PLACED) --out $(CI_OUT)/early

ci-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(CI_PLACED) $(CI_SETTINGS)
	@mkdir -p $(CI_OUT)
	PLACED_DB=$(CI_PLACED) CASE_DB=$(CI_OUT)/clk_north.odb \
	  openroad -no_init -exit tests/cases/floorplan_clk_north.tcl > $(CI_OUT)/clk_north.log 2>&1
	@if openroad -python -exit scripts/check_floorplan.py --odb $(CI_OUT)/clk_north.odb $(CI_SETTINGS) \
	  > $(CI_OUT)/clk_north_check.log 2>&1; then \
	  echo "check_floorplan passed with clk on the north edge"; exit 1; fi
	@grep "FAIL pins" -A1 $(CI_OUT)/clk_north_check.log
	@for case in sram_output:TSE_SRAM_OUTPUT_NET_MAX:outputs write_mouth:TSE_WRITE_MOUTH_TOLERANCE:mouths; do \
	  set -- $$(echo $$case | tr : ' '); \
	  if ! $(PYTHON) scripts/block_config.py $(BLOCK) setting $$2 > /dev/null 2>&1; then \
	    echo "floorplan_$$1: $(BLOCK) sets no $$2"; continue; fi; \
	  PLACED_DB=$(CI_PLACED) CASE_DB=$(CI_OUT)/$$1.odb \
	    openroad -no_init -exit tests/cases/floorplan_$$1.tcl > $(CI_OUT)/$$1.log 2>&1 || { tail -5 $(CI_OUT)/$$1.log; exit 1; }; \
	  if openroad -python -exit scripts/check_floorplan.py --odb $(CI_OUT)/$$1.odb $(CI_SETTINGS) \
	    > $(CI_OUT)/$$1_check.log 2>&1; then echo "check_floorplan passed tests/cases/floorplan_$$1.tcl"; exit 1; fi; \
	  grep "^FAIL $$3" -A1 $(CI_OUT)/$$1_check.log || exit 1; \
	done

# ci: for each level, sign-off of the sources, the flow through placement, the early sign-off
# run and the floorplan check; the levels run side by side, each with its own log
CI_LEVELS ?= tse tse3
CI_CORES ?= 7
CI_ROOT ?= build/ci
CI_OUT ?= $(CI_ROOT)/$(BLOCK)
CI_PLACED = $(RESULTS)/3_place.odb
# the outline is frozen in the block's config; outline.mk holds only what the netlist would give
CI_SETTINGS = --settings flow/$(BLOCK)/config.mk
CI_STEPS = ci-signoff ci-place ci-early ci-floorplan ci-antenna
CI_LAYOUT_STEPS = ci-place ci-early ci-floorplan ci-antenna

.PHONY: ci ci-level ci-layout $(CI_STEPS)

ci:
	@mkdir -p $(CI_ROOT)
	@pids=""; \
	for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-level BLOCK=$$level NUM_CORES=$(CI_CORES) > $(CI_ROOT)/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(CI_LEVELS); do echo "== $$level"; cat $(CI_ROOT)/$$level.log; done; \
	for level in $(CI_LEVELS); do tail -1 $(CI_ROOT)/$$level.log | sed "s/^/$$level /"; done; \
	exit $$status

# the sources' sign-off runs beside the flow through placement, each with its own log
ci-level:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-signoff > $(CI_OUT)/sources.log 2>&1; echo $$? > $(CI_OUT)/sources.status & \
	$(MAKE) --no-print-directory ci-layout > $(CI_OUT)/layout.log 2>&1; echo $$? > $(CI_OUT)/layout.status; \
	wait; \
	cat $(CI_OUT)/sources.log $(CI_OUT)/layout.log; \
	sources=$$(cat $(CI_OUT)/sources.status); layout=$$(cat $(CI_OUT)/layout.status); \
	if [ "$$sources" = 0 ]; then echo "ci $(BLOCK): ci-signoff passed"; else echo "ci $(BLOCK): ci-signoff failed"; fi; \
	passed=$$(grep -o "[0-9]* passed, [0-9]* failed" $(CI_OUT)/layout.log | tail -1 | cut -d' ' -f1); \
	failed=$$(grep -o "[0-9]* passed, [0-9]* failed" $(CI_OUT)/layout.log | tail -1 | cut -d' ' -f3); \
	test -n "$$passed" || { echo "ci $(BLOCK): the layout steps printed no count"; exit 1; }; \
	if [ "$$sources" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "ci $(BLOCK): $$passed passed, $$failed failed"; \
	test "$$failed" = 0 && test "$$layout" = 0

ci-layout:
	$(call run_each,$(CI_LAYOUT_STEPS),ci $(BLOCK) layout)

ci-signoff:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff

ci-place: place

# the strict antenna check on its two cases (the layout's own GDS comes only with routing)
ci-antenna:
	$(MAKE) --no-print-directory antenna-cases ANTENNA_OUT=$(CI_OUT)/antenna

ci-early:
	signoff run signoff/$(BLOCK).toml --early $(CI_PLACED) --out $(CI_OUT)/early

ci-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(CI_PLACED) $(CI_SETTINGS)
	@mkdir -p $(CI_OUT)
	PLACED_DB=$(CI_PLACED) CASE_DB=$(CI_OUT)/clk_north.odb \
	  openroad -no_init -exit tests/cases/floorplan_clk_north.tcl > $(CI_OUT)/clk_north.log 2>&1
	@if openroad -python -exit scripts/check_floorplan.py --odb $(CI_OUT)/clk_north.odb $(CI_SETTINGS) \
	  > $(CI_OUT)/clk_north_check.log 2>&1; then \
	  echo "check_floorplan passed with clk on the north edge"; exit 1; fi
	@grep "FAIL pins" -A1 $(CI_OUT)/clk_north_check.log
	@for case in sram_output:TSE_SRAM_OUTPUT_NET_MAX:outputs write_mouth:TSE_WRITE_MOUTH_TOLERANCE:mouths diodes:TSE_DIODE_REACH:diodes; do \
	  set -- $$(echo $$case | tr : ' '); \
	  if ! $(PYTHON) scripts/block_config.py $(BLOCK) setting $$2 > /dev/null 2>&1; then \
	    echo "floorplan_$$1: $(BLOCK) sets no $$2"; continue; fi; \
	  PLACED_DB=$(CI_PLACED) CASE_DB=$(CI_OUT)/$$1.odb \
	    openroad -no_init -exit tests/cases/floorplan_$$1.tcl > $(CI_OUT)/$$1.log 2>&1 || { tail -5 $(CI_OUT)/$$1.log; exit 1; }; \
	  if openroad -python -exit scripts/check_floorplan.py --odb $(CI_OUT)/$$1.odb $(CI_SETTINGS) \
	    > $(CI_OUT)/$$1_check.log 2>&1; then echo "check_floorplan passed tests/cases/floorplan_$$1.tcl"; exit 1; fi; \
	  grep "^FAIL $$3" -A1 $(CI_OUT)/$$1_check.log || exit 1; \
	done

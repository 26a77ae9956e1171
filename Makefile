NUM_CORES ?= 8
BLOCK ?= tse
BUILD ?= build/$(BLOCK)
TSE_RTL ?= rtl
TSE_SDC ?= constraints/tse_func.sdc

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/ihp-sg13g2/$(BLOCK)/base
SOURCES := $(WORK)/src
REPORTS := $(WORK)/reports/ihp-sg13g2/$(BLOCK)/base
LOGS := $(WORK)/logs/ihp-sg13g2/$(BLOCK)/base

# RTL, constraints and flow scripts are copied only when their content changed, so
# that the flow's own timestamps skip every stage whose inputs are unchanged.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/$(BLOCK)/config.mk) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  TSE_RTL=$(SOURCES)/rtl TSE_SDC=$(SOURCES)/$(notdir $(TSE_SDC)) TSE_FLOW=$(SOURCES)/flow

.PHONY: sources synth outline floorplan place cts grt grt-stage route eco eco-reroute final reports views handoff signoff own-checks
.DEFAULT_GOAL := grt

# every target of the list runs, whatever the others do, and the last line counts them
define run_each
	@passed=0; failed=0; \
	for step in $(1); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(2): $$step failed"; fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

define sync
	@mkdir -p $(2)
	@for file in $(1); do \
	  cmp -s $$file $(2)/$$(basename $$file) || cp -p $$file $(2)/; \
	done
endef

sources:
	$(call sync,$(wildcard $(TSE_RTL)/*.sv),$(SOURCES)/rtl)
	@for file in $(wildcard $(SOURCES)/rtl/*.sv); do \
	  [ -e $(TSE_RTL)/$$(basename $$file) ] || rm -f $$file; \
	done
	$(call sync,$(TSE_SDC),$(SOURCES))
	$(call sync,$(wildcard flow/*.tcl flow/*.py flow/*.sdc),$(SOURCES)/flow)

synth: sources
	$(ORFS) synth

outline: synth
	$(ORFS) run RUN_SCRIPT=$(abspath flow/outline.py) RUN_LOG_NAME_STEM=outline TSE_OUTLINE_FILE=$(WORK)/outline.mk

floorplan: outline
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: grt-stage
	$(MAKE) --no-print-directory reports STAGE=5_1_grt

grt-stage: cts
	$(ORFS) grt

route: grt-stage
	$(ORFS) route

# Timing ECO on the routed database: repair with sign-off's parasitics, extracted in a session
# of their own, then global and detailed routing of the nets that the repair changed, with the
# other wires kept (flow/eco_incremental.tcl, runs/eco_incremental.rst). The routed database that
# the stock stages gave is kept as 5_route_pre_eco, and a checksum marks the one that the ECO
# gave, so the ECO runs once for each new route.
ECO_MARK = $(RESULTS)/5_route_eco.md5
# A block that sets TSE_ECO_KEEP_ROUTE = 1 goes to fill and GDS with the routed database as it
# is when the ECO stops: the stage then writes 5_route_eco.failed with the ECO log's last lines,
# says so on every later make, and marks the route as done, and the misses that the ECO would
# have repaired stand in sign-off. Without it a stopped ECO stops the build.
ECO_FAILED = $(RESULTS)/5_route_eco.failed
eco: route
	@if [ -e $(ECO_MARK) ] && (cd $(RESULTS) && md5sum --status -c $(ECO_MARK)); then \
	  if [ -e $(ECO_FAILED) ]; then echo "eco: FAILED on this route, kept as routed ($(ECO_FAILED))"; \
	  else echo "eco: 5_route.odb is the ECO's own"; fi; \
	else \
	  rm -f $(ECO_FAILED); \
	  cp -p $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb && \
	  cp -p $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.sdc || exit 1; \
	  if $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_incremental.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    TSE_ECO_INPUT=5_route_pre_eco; then \
	    cp $(RESULTS)/5_route_eco_incremental.odb $(RESULTS)/5_route.odb && \
	    cp $(RESULTS)/5_route_eco_incremental.sdc $(RESULTS)/5_route.sdc && \
	    (cd $(RESULTS) && md5sum 5_route.odb > $(ECO_MARK)); \
	  elif [ "$$($(PYTHON) scripts/block_config.py $(BLOCK) setting TSE_ECO_KEEP_ROUTE 2>/dev/null)" = 1 ]; then \
	    { echo "ECO stopped; 5_route.odb is the routed database without it"; tail -20 $(LOGS)/5_4_eco.log; } > $(ECO_FAILED); \
	    echo "eco: FAILED, $(BLOCK) keeps its route as it is (TSE_ECO_KEEP_ROUTE = 1): $(ECO_FAILED)"; \
	    (cd $(RESULTS) && md5sum 5_route.odb > $(ECO_MARK)); \
	  else \
	    exit 1; \
	  fi; \
	fi

# The former ECO, kept for comparison and not in the chain: the same repair, then every wire
# removed and the stock routing stages run again (flow/eco.tcl).
eco-reroute: route
	@test -e $(RESULTS)/5_route_pre_eco.odb || { cp -p $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb; \
	  cp -p $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.sdc; }
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_reroute TSE_ECO_INPUT=5_route_pre_eco && \
	  cp $(RESULTS)/4_cts_eco.odb $(RESULTS)/4_cts.odb && \
	  cp $(RESULTS)/4_cts_eco.sdc $(RESULTS)/4_cts.sdc && \
	  rm -f $(RESULTS)/5_1_grt.odb $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb && \
	  $(ORFS) route && rm -f $(ECO_MARK)

final: eco
	$(ORFS) finish

# the final parasitics on sign-off's scale for each corner
$(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef: $(RESULTS)/6_final.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< > $(RESULTS)/6_final_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $< > $(RESULTS)/6_final_fast.spef

# hand-off views: Liberty for each corner in a session of its own, abstract LEF, netlist,
# parasitics of the slow and fast corners, constraints of each mode and corner and GDS, in $(VIEWS)
VIEWS ?= $(WORK)/views
VIEW_CORNERS = slow fast typ
views: final $(FINAL_SPEF)
	@for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) CORNERS=$$corner TSE_VIEW_CORNER=$$corner \
	    TSE_VIEWS_DIR=$(VIEWS) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@rm -f $(VIEWS)/$(BLOCK)_*.sdc
	$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(call views_sdc,$(mode),$(corner))))
	@ls -l $(VIEWS)

# the constraints of each mode resolved on the routed block, one session for each mode and corner
SDC_MODES = func shift
# both blocks read the constraints of tse
CONSTRAINT_STEM = tse
SDC_CORNERS = slow fast
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAMS:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)
CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAMS:%=$(SRAM_LIB)/%_fast_1p32V_m55C.lib)
define views_sdc
	@mkdir -p $(LOGS)
	TSE_SDC_MODE=$(1) TSE_SDC_CORNER=$(2) TSE_SDC_NAME=$(BLOCK) TSE_SDC_SOURCE=$(CONSTRAINT_STEM) TSE_SDC_LIBS="$(CORNER_LIBS_$(2))" \
	  TSE_SDC_ODB=$(FINAL_ODB) TSE_SDC_SPEF=$(RESULTS)/6_final_$(2).spef TSE_CONSTRAINTS=$(abspath constraints) \
	  TSE_VIEWS_DIR=$(VIEWS) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/views_sdc.tcl \
	  > $(LOGS)/views_sdc_$(1)_$(2).log 2>&1 || { tail -20 $(LOGS)/views_sdc_$(1)_$(2).log; exit 1; }
	@grep -q "^$(BLOCK)_$(1)_$(2).sdc done" $(LOGS)/views_sdc_$(1)_$(2).log || { tail -20 $(LOGS)/views_sdc_$(1)_$(2).log; exit 1; }

endef

# the committed hand-off: abstract, timing views, constraints and loop report of the routed
# block; GDS, netlist and parasitics stay in $(VIEWS)
handoff: views own-loops
	@mkdir -p handoff
	cp $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_slow.lib $(VIEWS)/$(BLOCK)_typ.lib $(VIEWS)/$(BLOCK)_fast.lib handoff/
	rm -f handoff/$(BLOCK)_*.sdc
	cp $(VIEWS)/$(BLOCK)_*_*.sdc handoff/
	cp $(OWN_OUT)/loop_report.txt handoff/$(BLOCK)_loops.txt

# the whole sign-off on the routed block, then the project's own checks; each runs, and
# the last line counts them
SIGNOFF_OUT ?= $(WORK)/signoff
OWN_OUT ?= $(WORK)/own
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final_slow.spef
OWN_CHECKS = own-loops own-clocks own-gds own-scan own-reset own-floorplan liberty-check lef-check sdc-check own-trial own-antenna
.PHONY: $(OWN_CHECKS)

# both levels side by side, each in its own build folder and log: tse, released at two tones,
# and the three-tone derivative tse3; LEVELS=tse3 builds one alone
LEVELS ?= tse tse3
LEVEL_CORES_tse ?= 6
LEVEL_CORES_tse3 ?= 8
signoff:
	@mkdir -p build
	@status=0; pids=""; \
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory signoff-level BLOCK=$(level) NUM_CORES=$(LEVEL_CORES_$(level)) \
	  > build/signoff_$(level).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach level,$(LEVELS),echo "== $(level) (build/signoff_$(level).log)"; tail -4 build/signoff_$(level).log;) \
	exit $$status

.PHONY: signoff-level
signoff-level: final $(FINAL_SPEF) views
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/$(BLOCK).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	echo "signoff-level $(BLOCK): exit $$status"; \
	exit $$status

own-checks:
	$(call run_each,$(OWN_CHECKS),own checks)

# tse3's synthesis merges amplitude x[12..18] into fraction_q2, so its report must also fail
# once with one merged flop cut loose
LOOP_CASE_tse3 = tests/cases/loop_report/merged_d_cut.tcl
own-loops: $(FINAL_SPEF)
	@mkdir -p $(OWN_OUT)
	@if [ -n "$(LOOP_CASE_$(BLOCK))" ]; then \
	  PLACED_DB=$(FINAL_ODB) CASE_DB=$(OWN_OUT)/loop_case.odb openroad -no_init -exit $(LOOP_CASE_$(BLOCK)) \
	    > $(OWN_OUT)/loop_case.log 2>&1 || { tail -5 $(OWN_OUT)/loop_case.log; exit 1; }; \
	  if $(PYTHON) scripts/loop_report.py --block $(BLOCK) --odb $(OWN_OUT)/loop_case.odb --spef $(FINAL_SPEF) \
	    --log $(OWN_OUT)/loop_case_report.log > $(OWN_OUT)/loop_case_report.txt; then \
	    echo "loop report passed a merged flop cut loose"; exit 1; fi; \
	  grep "not found" $(OWN_OUT)/loop_case_report.txt || exit 1; \
	fi
	$(PYTHON) scripts/loop_report.py --block $(BLOCK) --odb $(FINAL_ODB) --spef $(FINAL_SPEF) \
	  --log $(OWN_OUT)/loop_report.log > $(OWN_OUT)/loop_report.txt; status=$$?; \
	  cat $(OWN_OUT)/loop_report.txt; exit $$status

own-clocks: $(FINAL_SPEF)
	@mkdir -p $(OWN_OUT)
	$(PYTHON) scripts/clock_report.py --block $(BLOCK) --odb $(FINAL_ODB) \
	  --spef-slow $(RESULTS)/6_final_slow.spef --spef-fast $(RESULTS)/6_final_fast.spef \
	  --log $(OWN_OUT)/clock_report.log > $(OWN_OUT)/clock_report.txt; status=$$?; \
	  cat $(OWN_OUT)/clock_report.txt; exit $$status

own-gds:
	@mkdir -p $(OWN_OUT)
	$(PYTHON) scripts/check_gds_layers.py $(RESULTS)/6_final.gds > $(OWN_OUT)/gds_layers.txt; status=$$?; \
	  cat $(OWN_OUT)/gds_layers.txt; exit $$status

own-scan:
	scripts/scan_shift.sh --block $(BLOCK) --odb $(FINAL_ODB) --out $(OWN_OUT)/scan_shift

own-reset:
	scripts/reset_xcheck.sh --block $(BLOCK) --out $(OWN_OUT)/reset_x

# the strict antenna check of the final GDS, with the metal and gates inside the SRAMs
# (scripts/antenna_strict.sh); first seen to fail on its bad case and pass its good one
ANTENNA_OUT ?= $(OWN_OUT)/antenna
.PHONY: own-antenna antenna-cases
antenna-cases:
	@mkdir -p $(ANTENNA_OUT)
	$(PYTHON) tests/cases/antenna_strict/make_case.py $(ANTENNA_OUT)/cases
	@if scripts/antenna_strict.sh --gds $(ANTENNA_OUT)/cases/bad.gds --top antenna_case --out $(ANTENNA_OUT)/bad \
	  > $(ANTENNA_OUT)/bad.txt 2>&1; then echo "strict antenna check passed tests/cases/antenna_strict bad"; exit 1; fi
	grep '^FAIL gate at .*: Metal2 ' $(ANTENNA_OUT)/bad.txt
	scripts/antenna_strict.sh --gds $(ANTENNA_OUT)/cases/good.gds --top antenna_case --out $(ANTENNA_OUT)/good

own-antenna: antenna-cases
	scripts/antenna_strict.sh --gds $(RESULTS)/6_final.gds --top $(BLOCK) --odb $(FINAL_ODB) \
	  --out $(ANTENNA_OUT)/layout --threads $(NUM_CORES)

own-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(FINAL_ODB) $(CI_SETTINGS)
	@mkdir -p $(OWN_OUT)
	@for case in sram_output:TSE_SRAM_OUTPUT_NET_MAX:outputs write_mouth:TSE_WRITE_MOUTH_TOLERANCE:mouths diodes:TSE_DIODE_REACH:diodes; do \
	  set -- $$(echo $$case | tr : ' '); \
	  if ! $(PYTHON) scripts/block_config.py $(BLOCK) setting $$2 > /dev/null 2>&1; then \
	    echo "floorplan_$$1: $(BLOCK) sets no $$2"; continue; fi; \
	  PLACED_DB=$(FINAL_ODB) CASE_DB=$(OWN_OUT)/$$1.odb \
	    openroad -no_init -exit tests/cases/floorplan_$$1.tcl > $(OWN_OUT)/$$1.log 2>&1 || { tail -5 $(OWN_OUT)/$$1.log; exit 1; }; \
	  if openroad -python -exit scripts/check_floorplan.py --odb $(OWN_OUT)/$$1.odb $(CI_SETTINGS) \
	    > $(OWN_OUT)/$$1_check.log 2>&1; then echo "check_floorplan passed tests/cases/floorplan_$$1.tcl"; exit 1; fi; \
	  grep "^FAIL $$3" -A1 $(OWN_OUT)/$$1_check.log || exit 1; \
	done

STAGE ?= 5_1_grt
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PYTHON ?= $(or $(PYTHON_EXE),python3)

reports:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/reports.tcl) TSE_STAGE=$(STAGE) RUN_LOG_NAME_STEM=tse_$(STAGE)
ifneq ($(filter 5_%,$(STAGE)),)
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(abspath flow/congestion.tcl) TSE_STAGE=$(STAGE) \
	  OR_ARGS=-gui RUN_LOG_NAME_STEM=tse_congestion
	$(PYTHON) flow/congestion.py --log $(LOGS)/5_1_grt.log --heatmap $(REPORTS)/congestion_map.csv \
	  --channels $(REPORTS)/channels.txt --markers $(REPORTS)/tse_congestion.rpt --png $(REPORTS)/congestion.png --out $(REPORTS)/tse_congestion.txt
endif
	$(PYTHON) flow/image.py --def $(REPORTS)/tse_$(STAGE).def $(IMAGE_ARGS) --labels --out $(REPORTS)/tse_$(STAGE).png

# the README's picture of the routed block, with the SRAMs named and the notch marked
IMAGE_ARGS = --map $(PLATFORM_DIR)/sg13g2.map --lyp $(PLATFORM_DIR)/sg13g2.lyp \
  $(foreach lef,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(wildcard $(SRAMS:%=$(SRAM_LEF)/%.lef)),--lef $(lef))
.PHONY: picture
picture: final
	$(PYTHON) flow/image.py --def $(RESULTS)/6_final.def $(IMAGE_ARGS) --labels --width 800 --out $(REPORTS)/layout.png

include flow/ci.mk

# checks of the hand-off views against the routed block and the floorplan; each is first
# seen to fail on an edited copy
VIEW_CHECK_OUT ?= $(WORK)/view_checks
.PHONY: liberty-check lef-check sdc-check

liberty-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	sed -f tests/cases/liberty_check/trig_setup.sed $(VIEWS)/$(BLOCK)_typ.lib > $(VIEW_CHECK_OUT)/edited_typ.lib
	@if $(PYTHON) scripts/liberty_check.py --block $(BLOCK) --odb $(FINAL_ODB) --spef $(RESULTS)/6_final.spef --views $(VIEWS) \
	  --corners typ --lib typ=$(VIEW_CHECK_OUT)/edited_typ.lib --work $(VIEW_CHECK_OUT)/edited \
	  > $(VIEW_CHECK_OUT)/edited_liberty.txt; then echo "liberty check passed an edited view"; exit 1; fi
	grep -q '^fail: typ: trig\[0\] setup (rise)' $(VIEW_CHECK_OUT)/edited_liberty.txt
	$(PYTHON) scripts/liberty_check.py --block $(BLOCK) --odb $(FINAL_ODB) --spef $(RESULTS)/6_final.spef --views $(VIEWS) \
	  --work $(VIEW_CHECK_OUT)/liberty > $(VIEW_CHECK_OUT)/liberty_check.txt; status=$$?; \
	  cat $(VIEW_CHECK_OUT)/liberty_check.txt; exit $$status

LEF_CHECK = $(PYTHON) scripts/check_lef.py --netlist $(VIEWS)/$(BLOCK).v --def $(RESULTS)/6_final.def
lef-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	@for edit in tests/cases/lef_check/*.sed; do \
	  sed -f $$edit $(VIEWS)/$(BLOCK).lef > $(VIEW_CHECK_OUT)/edited.lef; \
	  if $(LEF_CHECK) --block $(BLOCK) --lef $(VIEW_CHECK_OUT)/edited.lef > $(VIEW_CHECK_OUT)/edited_lef.txt; then \
	    echo "check_lef passed $$edit"; exit 1; fi; \
	  echo "$$edit:"; grep '^fail' $(VIEW_CHECK_OUT)/edited_lef.txt || exit 1; \
	done
	$(LEF_CHECK) --block $(BLOCK) --lef $(VIEWS)/$(BLOCK).lef

# the abstract as the one macro of a chip block of its own: chip TopMetal2 straps joined to its
# supply straps, a routed net at every pin and the antenna check across its edge; first seen to
# fail on a copy without antenna figures
TRIAL_LEF ?= $(VIEWS)/$(BLOCK).lef
TRIAL_OUT ?= $(OWN_OUT)/trial
.PHONY: own-trial

own-trial:
	@mkdir -p $(TRIAL_OUT)
	sed -f tests/cases/integration_trial/no_antenna.sed $(TRIAL_LEF) > $(TRIAL_OUT)/no_antenna.lef
	@if $(PYTHON) scripts/integration_trial.py --top $(BLOCK) --lef $(TRIAL_OUT)/no_antenna.lef --netlist $(VIEWS)/$(BLOCK).v --work $(TRIAL_OUT)/no_antenna \
	  > $(TRIAL_OUT)/no_antenna.txt; then echo "integration trial passed an abstract without antenna figures"; exit 1; fi
	grep '^fail: .* signal pins carry no antenna figure' $(TRIAL_OUT)/no_antenna.txt
	grep '^fail: .* nets are left unjudged by check_antennas' $(TRIAL_OUT)/no_antenna.txt
	$(PYTHON) scripts/integration_trial.py --top $(BLOCK) --lef $(TRIAL_LEF) --netlist $(VIEWS)/$(BLOCK).v --work $(TRIAL_OUT)/trial \
	  > $(TRIAL_OUT)/integration_trial.txt; status=$$?; cat $(TRIAL_OUT)/integration_trial.txt; exit $$status

SDC_CHECK_ARGS = --odb $(FINAL_ODB) --views $(VIEWS) --threads $(NUM_CORES) \
  $(foreach corner,$(SDC_CORNERS),--libs "$(corner)=$(CORNER_LIBS_$(corner))" --spef $(corner)=$(RESULTS)/6_final_$(corner).spef)

sdc-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	sed -f tests/cases/sdc_check/dac_data_delay.sed $(VIEWS)/$(BLOCK)_func_slow.sdc > $(VIEW_CHECK_OUT)/edited_func_slow.sdc
	@if $(PYTHON) scripts/sdc_check.py $(SDC_CHECK_ARGS) --top $(BLOCK) --modes func --corners slow \
	  --sdc func:slow=$(VIEW_CHECK_OUT)/edited_func_slow.sdc --work $(VIEW_CHECK_OUT)/sdc_edited \
	  > $(VIEW_CHECK_OUT)/sdc_edited.txt; then echo "sdc check passed an edited SDC"; exit 1; fi
	grep '^fail: func slow: output_setup differs' $(VIEW_CHECK_OUT)/sdc_edited.txt
	$(PYTHON) scripts/sdc_check.py $(SDC_CHECK_ARGS) --top $(BLOCK) --work $(VIEW_CHECK_OUT)/sdc \
	  > $(VIEW_CHECK_OUT)/sdc_check.txt; status=$$?; \
	  cat $(VIEW_CHECK_OUT)/sdc_check.txt; exit $$status

export DESIGN_NAME = tse
export DESIGN_NICKNAME = tse
export PLATFORM = ihp-sg13g2

export TSE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TSE_ROOT := $(abspath $(TSE_FLOW)/..)

# sources
export TSE_RTL ?= $(TSE_ROOT)/rtl
export VERILOG_FILES ?= $(sort $(filter-out %/tse3.sv,$(wildcard $(TSE_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = TONES 2
export TSE_SDC ?= $(TSE_ROOT)/constraints/tse_func.sdc
export TSE_FLOW_SDC = $(TSE_FLOW)/flow.sdc
export SDC_FILE = $(TSE_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 7142

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TSE_QUEUE_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export TSE_CAL_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist
TSE_SRAMS = $(TSE_QUEUE_MASTER) $(TSE_CAL_MASTER)
export ADDITIONAL_LEFS = $(foreach m,$(TSE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(TSE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TSE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TSE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TSE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# instance names carry the tone index, as in u_tone[0].u_tone.u_queue.u_queue_ram
export TSE_TONE_REGEXP ?= tone\D{0,3}(\d+)
export TSE_SYNC_PATTERNS ?= *u_sync* *u_reset_sync*
export TSE_LOOP_PATTERNS ?= *u_phase.acc_q* *u_spline_*.x[* *u_spline_*.d?_q*

# corners
# Every stage estimates and extracts on sign-off's scale for each corner (flow/rc.tcl,
# flow/parasitics.tcl), so repair works to the slack that sign-off reads.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TSE_FLOW)/rc.tcl

# synthesis
# Without yosys's own ABC pass ahead of mapping, the Kogge-Stone carry trees reach the
# liberty mapping intact: a registered 48-bit add then takes 3.5 ns at the slow corner
# instead of 4.4 ns, for a fifth more adder area.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc

# outline, frozen with the RTL; flow/outline.py derives it from the netlist
export TSE_MARGIN_X = 7.68
export TSE_MARGIN_Y = 7.56
TSE_WIDTH = 1337.28
TSE_HEIGHT = 1632.96
export TSE_WIDTH
export TSE_HEIGHT
export DIE_AREA = 0 0 $(TSE_WIDTH) $(TSE_HEIGHT)
export CORE_AREA = $(TSE_MARGIN_X) $(TSE_MARGIN_Y) \
  $(shell echo "$(TSE_WIDTH) $(TSE_MARGIN_X)" | awk '{printf "%.2f", $$1 - $$2}') \
  $(shell echo "$(TSE_HEIGHT) $(TSE_MARGIN_Y)" | awk '{printf "%.2f", $$1 - $$2}')

# floorplan
export MAKE_TRACKS = $(TSE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TSE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TSE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TSE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(TSE_FLOW)/macros.tcl
export TAPCELL_TCL = $(TSE_FLOW)/rows.tcl
export PDN_TCL = $(TSE_FLOW)/pdn.tcl

# bays
# The channel beside the calibration SRAM carries some 100 nets north. 160 tracks on
# Metal2 and Metal4 (0.48 um pitch), of which the router keeps 60% after pin access and
# grid, give 160 x 0.48 / (2 x 0.6) = 64.0 um, 64.32 um on the site grid, as the least
# width; the arm's remaining width is shared out among the channels.
export TSE_CHANNEL_TRACKS = 160
export TSE_CHANNEL_DERATE = 0.4
export TSE_BAY_GAP = 10
# Cells at the row ends beside an SRAM break the kit's well rule NW.b1 (1.8 um of PWell between
# NWells of different nets) with a 2 um keep-out; 3 um clears it. The arm's headroom gives up
# the 2 um that the halos take, so the outline stays frozen.
export TSE_MACRO_HALO = 3
export TSE_ARM_HEADROOM = 18

# grid
export TSE_TM1_WIDTH = 6.0
export TSE_TM1_PITCH = 75.6
export TSE_M5_WIDTH = 1.2
export TSE_M5_PITCH = 52.92

# scan
export TSE_CLK_CHAINS = 7
export TSE_PCLK_CHAINS = 1
export POST_GLOBAL_PLACE_TCL = $(TSE_FLOW)/place_post.tcl
export TSE_PORT_BUFFER = sg13g2_buf_2
export POST_DETAIL_PLACE_TCL = $(TSE_FLOW)/place_post_dp.tcl

# placement
export PLACE_DENSITY = 0.62
# Placement estimates miss routing detours: repair keeps a fifth below the slew and
# capacitance limits (SRAM outputs, clock-gate enables).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The arm is closed to global placement, and each tone's queue and calibration logic is
# then laid into its own bay (flow/bays.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TSE_FLOW)/place_pre.tcl
export TSE_REGION_FANOUT = 16
# calibration logic fills the rows beside its SRAM to at most this share of their width
export TSE_BAY_NARROW_FILL = 0.35
export TSE_BAY_LINK_WEIGHT = 3
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Repair buffers can land in the notch, on a straight route, beyond the legalizer's
# reach: they are moved to its nearest edge first.
export POST_RESIZE_TCL = $(TSE_FLOW)/notch.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TSE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TSE_FLOW)/cts_post.tcl
export TSE_SRAM_LEAD = 1.0
export TSE_SRAM_LEAD_MARGIN = 0.1
export TSE_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
# SRAM clock pins behind one buffer of the SRAM branch (flow/cts_post.tcl): four pins and their
# four diodes are the Liberty's fanout limit of 8
export TSE_SRAM_CLOCK_GROUP = 4
export HOLD_SLACK_MARGIN = 0.05
# The ECO on the routed block times with sign-off's own parasitics, so its margins cover
# only the wires that the routing after it changes. A full reroute took one path of release-1
# from +0.203 to -0.128 ns (a weak mux into tone 1's write register, 140 then 171 fF), and
# six endpoints ended under 0.4 ns, so setup keeps 0.4 ns; the incremental ECO reroutes only
# the changed nets and keeps the same margin.
export TSE_ECO_SETUP_MARGIN = 0.4
export TSE_ECO_SLEW_MARGIN = 10
export TSE_ECO_CAP_MARGIN = 10
# Antenna rounds after the ECO's routing (flow/eco_incremental.tcl): jumpers while they lower the
# count of nets over, then diodes as well. Three rounds left no antenna on route-5's database
# (runs/eco_incremental.rst).
export TSE_ECO_ANTENNA_ROUNDS = 3

# antenna diodes (flow/diodes.tcl): each SRAM input, and each gate that an SRAM output drives,
# has a diode on its net within this distance, after detailed placement, again before global
# routing and in the ECO
export TSE_DIODE_REACH = 20
# the Liberty's default_max_fanout, with diodes counted as loads
export TSE_DIODE_FANOUT_LIMIT = 8
# Diodes stay movable in tse: after its ECO the farthest stood 15.4 um from its pin (d6).
export TSE_DIODE_FIXED = 0

# the cumulative antenna ratio of the technology LEF, against which each SRAM input's gate area
# is lowered for the SRAM's own metal (flow/sram_antenna.tcl)
export TSE_SRAM_ANTENNA_LIMIT = 200

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TSE_FLOW)/route_pre.tcl
# With overflow the stage still writes its database; make reports shows where.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export GENERATE_ARTIFACTS_ON_FAILURE = 1
# Filler cells only, after routing: decap cells break the kit's Metal1 spacing, and fillers
# placed ahead of routing leave the antenna repair after it no room for diodes.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TSE_FLOW)/final_pre.tcl

# The three-tone derivative shares every setting of tse but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))../tse/config.mk

export DESIGN_NAME = tse3
export DESIGN_NICKNAME = tse3
export VERILOG_FILES := $(sort $(wildcard $(TSE_RTL)/*.sv))
export VERILOG_TOP_PARAMS =

# instance names start at the inner tse, as in u_tse.u_tone[2].u_tone.u_queue.u_queue_ram
export TSE_HIER_PREFIX = u_tse.

# outline from flow/outline.py at 54% over the L; H stays the queue column's
TSE_WIDTH = 2116.80
TSE_HEIGHT = 1632.96
export DIE_AREA = 0 0 $(TSE_WIDTH) $(TSE_HEIGHT)
export CORE_AREA = $(TSE_MARGIN_X) $(TSE_MARGIN_Y) \
  $(shell echo "$(TSE_WIDTH) $(TSE_MARGIN_X)" | awk '{printf "%.2f", $$1 - $$2}') \
  $(shell echo "$(TSE_HEIGHT) $(TSE_MARGIN_Y)" | awk '{printf "%.2f", $$1 - $$2}')

# release 1.0 had SRAM output nets up to 245 um, its worst path into a write register fed from the bar and loops 730 um tall
TSE_SRAM_OUTPUT_NET_MAX = 100
TSE_WRITE_MOUTH_TOLERANCE = 100
TSE_LOOP_SPREAD_MAX = 300

# placement
# Each tone's cells are held to a slice of the bar through global placement (flow/slices.tcl);
# the shared logic takes a strip above the bays, a box at the APB pins and a box for the tone
# sum at the inner corner, each sized at this density.
export TSE_SLICES = 1
export TSE_SHARED_DENSITY = 0.5
export TSE_SUM_ROWS = 16
# The register box takes the top rows of the middle slice at this density, a little under the
# slices' own (about 0.6).
export TSE_REGISTER_DENSITY = 0.45
# The slices start at about 60%, pin density included, so the placer's target sits above that.
export PLACE_DENSITY = 0.68
# With the slices, the timing-driven placer's rebuffering stops at once (RSZ-2008, wire step
# options empty), so placement goes by wirelength and setup is repaired after it.
export GPL_TIMING_DRIVEN = 0
# Every cell is fenced, and a buffer that the placer's own port buffering adds would join no
# fence, so the ports are buffered after global placement (flow/ports.tcl).
export DONT_BUFFER_PORTS = 1
# the queue's write register and its muxes fill the rows at the bay's mouth to this share,
# within this distance of the channel's centre
export TSE_BAY_MOUTH_FILL = 0.7
export TSE_BAY_MOUTH_REACH = 80
# the write data muxes two levels deep join the register at the mouth
export TSE_BAY_MOUTH_DEPTH = 2
# the prefetch reader and the committed count join the bay, beside the write logic they
# answer to, rather than wait in the tone's slice
export TSE_BAY_EXTRA = committed_words|read_active_q|read_count_q|read_address_q
# every SRAM output is captured in the row of its pin, just outside the keep-out
export TSE_CAPTURE_AT_PINS = 1
# Setup is repaired once on the placed block, before the tree, so that the tree's own repair
# starts from paths that only the clock still moves.
export TSE_PLACE_REPAIR_MARGIN = 0.1

# clock tree
# Six SRAM clock pins with their diodes would be 12 loads on the SRAM branch's last net, over the
# Liberty's fanout limit of 8: each tone's two SRAMs take a buffer of their own (flow/cts_post.tcl).
export TSE_SRAM_CLOCK_GROUP = 2
# In d6 the tree's and the antenna repair's legalizations moved four diodes 20.0 to 26.7 um from
# their pins, past TSE_DIODE_REACH: tse3 holds its diodes where each pass of flow/diodes.tcl has
# legalized them.
export TSE_DIODE_FIXED = 1

# routing
# The incremental global routes after the repair at global route stopped with GRT-0232 at the
# register box (overflow 1 on some 20 gcells) where the first route had none (dual-1), so tse3
# leaves timing repair to the ECO on the routed block. This was not tried again once the
# register box had room.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing runs to its end, with the stock antenna repair after it. Before the register
# box had its own rows, it came down from 39,797 violations to 1,577 in ten iterations at some 10%
# an iteration and was stopped (dual-2); with the slices and the box as rectangles of their own
# it reached 0 in five iterations, and five antenna rounds after it, in 64 minutes (dual-3).

# ECO
# The first pass of the derivative starts the ECO well short of its margins, so the ECO keeps
# 0.1 ns of setup and bounds its repair.
export TSE_ECO_SETUP_MARGIN = 0.1
export TSE_ECO_REPAIR_ARGS = -max_iterations 4000
# The ECO stops on tse3's routes: three ways on the crowded route of pass3-2, and at its first
# repair move on the clean route of dual-3 (a crash of the tool; runs/tse3_pass.rst). The routed
# database then goes on to fill and GDS as it is, the stage writes 5_route_eco.failed, and the
# misses stand in sign-off (Makefile, eco).
export TSE_ECO_KEEP_ROUTE = 1

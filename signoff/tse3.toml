include = "signoff/tse3.limits.toml"
design = "design_tse3.json"

[files]
synth = "build/tse3/results/ihp-sg13g2/tse3/base/1_2_yosys.v"
odb = "build/tse3/results/ihp-sg13g2/tse3/base/6_final.odb"
gds = "build/tse3/results/ihp-sg13g2/tse3/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_shift.sdc"]

# scan ports take half the period of their chain's clock in operation, every port does in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tse.u_apb.request$*"]
reason = "the APB request, one level of the four-phase handshake, enters clk through u_tse.u_regs.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tse.u_regs.acknowledge$*"]
reason = "the acknowledge level returns to pclk through u_tse.u_apb.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tse.u_apb.held_address*", "u_tse.u_apb.held_wdata*", "u_tse.u_apb.held_strobe*", "u_tse.u_apb.held_write*"]
reason = "held address, data, strobes and direction load only while request and acknowledge are both low, and clk uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tse.u_regs.response_rdata*", "u_tse.u_regs.response_error*"]
reason = "response and read data load only while the synchronized request is high and acknowledge low, and pclk uses them only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tse.u_regs.irq$*"]
reason = "the interrupt level, registered in clk, reaches the irq port through u_tse.u_apb.u_sync_irq"

[[crossing]]
scheme = "synchroniser"
from = ["u_tse.reset_delay_q$*"]
reason = "the clk domain's reset state enters pclk through u_tse.u_apb.u_sync_running, so waiting APB accesses end with PSLVERR"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in assertion and release by its tse_reset_sync chain"

# unread APB inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "every register is open to every access type, so the protection attributes are not decoded"

# scan flops replace the plain ones at the floorplan and are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added by the flow, so the RTL's scan ports are tied off and its flops have no scan input"

# The chip's TopMetal2 straps run east-west over the block in pairs every 150 um, taken here
# with VDD at y = 37.5 + 150k um and VSS at y = 112.5 + 150k um. The sources are their crossings
# with the block's TopMetal1 straps; the two lists below are written by scripts/power_sources.py
# from the floorplan and move with it.
[power]
workload = "test=workload"

# the committed hand-off views, each rebuilt by make views and make own-loops
[[rebuilt]]
committed = "handoff/tse3.lef"
built = "build/tse3/views/tse3.lef"

[[rebuilt]]
committed = "handoff/tse3_*.lib"
built = "build/tse3/views/tse3_*.lib"

[[rebuilt]]
committed = "handoff/tse3_*.sdc"
built = "build/tse3/views/tse3_*.sdc"

[[rebuilt]]
committed = "handoff/tse3_loops.txt"
built = "build/tse3/own/loop_report.txt"

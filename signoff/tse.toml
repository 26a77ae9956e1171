include = "signoff/tse.limits.toml"
design = "design.json"

[files]
synth = "build/tse/results/ihp-sg13g2/tse/base/1_2_yosys.v"
odb = "build/tse/results/ihp-sg13g2/tse/base/6_final.odb"
gds = "build/tse/results/ihp-sg13g2/tse/base/6_final.gds"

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
from = ["u_apb.request$*"]
reason = "the APB request, one level of the four-phase handshake, enters clk through u_regs.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge$*"]
reason = "the acknowledge level returns to pclk through u_apb.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address*", "u_apb.held_wdata*", "u_apb.held_strobe*", "u_apb.held_write*"]
reason = "held address, data, strobes and direction load only while request and acknowledge are both low, and clk uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata*", "u_regs.response_error*"]
reason = "response and read data load only while the synchronized request is high and acknowledge low, and pclk uses them only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq$*"]
reason = "the interrupt level, registered in clk, reaches the irq port through u_apb.u_sync_irq"

[[crossing]]
scheme = "synchroniser"
from = ["reset_delay_q$*"]
reason = "the clk domain's reset state enters pclk through u_apb.u_sync_running, so waiting APB accesses end with PSLVERR"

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
sources.VDD = [
  ["TopMetal1", 41.34, 37.5], ["TopMetal1", 41.34, 187.5], ["TopMetal1", 41.34, 337.5], ["TopMetal1", 41.34, 487.5],
  ["TopMetal1", 41.34, 637.5], ["TopMetal1", 41.34, 787.5], ["TopMetal1", 41.34, 937.5], ["TopMetal1", 41.34, 1087.5],
  ["TopMetal1", 41.34, 1237.5], ["TopMetal1", 41.34, 1387.5], ["TopMetal1", 41.34, 1537.5], ["TopMetal1", 104.05, 37.5],
  ["TopMetal1", 104.05, 187.5], ["TopMetal1", 104.05, 337.5], ["TopMetal1", 104.05, 487.5], ["TopMetal1", 104.05, 637.5],
  ["TopMetal1", 104.05, 787.5], ["TopMetal1", 104.05, 937.5], ["TopMetal1", 104.05, 1087.5], ["TopMetal1", 104.05, 1237.5],
  ["TopMetal1", 104.05, 1387.5], ["TopMetal1", 104.05, 1537.5], ["TopMetal1", 159.46, 37.5], ["TopMetal1", 159.46, 187.5],
  ["TopMetal1", 159.46, 337.5], ["TopMetal1", 159.46, 487.5], ["TopMetal1", 159.46, 637.5], ["TopMetal1", 159.46, 787.5],
  ["TopMetal1", 159.46, 937.5], ["TopMetal1", 159.46, 1087.5], ["TopMetal1", 159.46, 1237.5], ["TopMetal1", 159.46, 1387.5],
  ["TopMetal1", 159.46, 1537.5], ["TopMetal1", 226.87, 37.5], ["TopMetal1", 226.87, 187.5], ["TopMetal1", 226.87, 337.5],
  ["TopMetal1", 226.87, 487.5], ["TopMetal1", 226.87, 637.5], ["TopMetal1", 226.87, 787.5], ["TopMetal1", 226.87, 937.5],
  ["TopMetal1", 226.87, 1087.5], ["TopMetal1", 226.87, 1237.5], ["TopMetal1", 226.87, 1387.5], ["TopMetal1", 226.87, 1537.5],
  ["TopMetal1", 289.58, 37.5], ["TopMetal1", 289.58, 187.5], ["TopMetal1", 289.58, 337.5], ["TopMetal1", 289.58, 487.5],
  ["TopMetal1", 289.58, 637.5], ["TopMetal1", 289.58, 787.5], ["TopMetal1", 289.58, 937.5], ["TopMetal1", 289.58, 1087.5],
  ["TopMetal1", 289.58, 1237.5], ["TopMetal1", 289.58, 1387.5], ["TopMetal1", 289.58, 1537.5], ["TopMetal1", 372.90, 37.5],
  ["TopMetal1", 372.90, 187.5], ["TopMetal1", 372.90, 337.5], ["TopMetal1", 372.90, 487.5], ["TopMetal1", 372.90, 637.5],
  ["TopMetal1", 372.90, 787.5], ["TopMetal1", 372.90, 937.5], ["TopMetal1", 372.90, 1087.5], ["TopMetal1", 372.90, 1237.5],
  ["TopMetal1", 372.90, 1387.5], ["TopMetal1", 372.90, 1537.5], ["TopMetal1", 435.61, 37.5], ["TopMetal1", 435.61, 187.5],
  ["TopMetal1", 435.61, 337.5], ["TopMetal1", 435.61, 487.5], ["TopMetal1", 435.61, 637.5], ["TopMetal1", 435.61, 787.5],
  ["TopMetal1", 435.61, 937.5], ["TopMetal1", 435.61, 1087.5], ["TopMetal1", 435.61, 1237.5], ["TopMetal1", 435.61, 1387.5],
  ["TopMetal1", 435.61, 1537.5], ["TopMetal1", 491.02, 37.5], ["TopMetal1", 491.02, 187.5], ["TopMetal1", 491.02, 337.5],
  ["TopMetal1", 491.02, 487.5], ["TopMetal1", 491.02, 637.5], ["TopMetal1", 491.02, 787.5], ["TopMetal1", 491.02, 937.5],
  ["TopMetal1", 491.02, 1087.5], ["TopMetal1", 491.02, 1237.5], ["TopMetal1", 491.02, 1387.5], ["TopMetal1", 491.02, 1537.5],
  ["TopMetal1", 558.43, 37.5], ["TopMetal1", 558.43, 187.5], ["TopMetal1", 558.43, 337.5], ["TopMetal1", 558.43, 487.5],
  ["TopMetal1", 558.43, 637.5], ["TopMetal1", 558.43, 787.5], ["TopMetal1", 558.43, 937.5], ["TopMetal1", 558.43, 1087.5],
  ["TopMetal1", 558.43, 1237.5], ["TopMetal1", 558.43, 1387.5], ["TopMetal1", 558.43, 1537.5], ["TopMetal1", 621.14, 37.5],
  ["TopMetal1", 621.14, 187.5], ["TopMetal1", 621.14, 337.5], ["TopMetal1", 621.14, 487.5], ["TopMetal1", 621.14, 637.5],
  ["TopMetal1", 621.14, 787.5], ["TopMetal1", 621.14, 937.5], ["TopMetal1", 621.14, 1087.5], ["TopMetal1", 621.14, 1237.5],
  ["TopMetal1", 621.14, 1387.5], ["TopMetal1", 621.14, 1537.5], ["TopMetal1", 675.80, 937.5], ["TopMetal1", 675.80, 1087.5],
  ["TopMetal1", 675.80, 1237.5], ["TopMetal1", 675.80, 1387.5], ["TopMetal1", 675.80, 1537.5], ["TopMetal1", 751.40, 937.5],
  ["TopMetal1", 751.40, 1087.5], ["TopMetal1", 751.40, 1237.5], ["TopMetal1", 751.40, 1387.5], ["TopMetal1", 751.40, 1537.5],
  ["TopMetal1", 827.00, 937.5], ["TopMetal1", 827.00, 1087.5], ["TopMetal1", 827.00, 1237.5], ["TopMetal1", 827.00, 1387.5],
  ["TopMetal1", 827.00, 1537.5], ["TopMetal1", 902.60, 937.5], ["TopMetal1", 902.60, 1087.5], ["TopMetal1", 902.60, 1237.5],
  ["TopMetal1", 902.60, 1387.5], ["TopMetal1", 902.60, 1537.5], ["TopMetal1", 978.20, 937.5], ["TopMetal1", 978.20, 1087.5],
  ["TopMetal1", 978.20, 1237.5], ["TopMetal1", 978.20, 1387.5], ["TopMetal1", 978.20, 1537.5], ["TopMetal1", 1053.80, 937.5],
  ["TopMetal1", 1053.80, 1087.5], ["TopMetal1", 1053.80, 1237.5], ["TopMetal1", 1053.80, 1387.5], ["TopMetal1", 1053.80, 1537.5],
  ["TopMetal1", 1129.40, 937.5], ["TopMetal1", 1129.40, 1087.5], ["TopMetal1", 1129.40, 1237.5], ["TopMetal1", 1129.40, 1387.5],
  ["TopMetal1", 1129.40, 1537.5], ["TopMetal1", 1205.00, 937.5], ["TopMetal1", 1205.00, 1087.5], ["TopMetal1", 1205.00, 1237.5],
  ["TopMetal1", 1205.00, 1387.5], ["TopMetal1", 1205.00, 1537.5], ["TopMetal1", 1280.60, 937.5], ["TopMetal1", 1280.60, 1087.5],
  ["TopMetal1", 1280.60, 1237.5], ["TopMetal1", 1280.60, 1387.5], ["TopMetal1", 1280.60, 1537.5],
]
sources.VSS = [
  ["TopMetal1", 72.69, 112.5], ["TopMetal1", 72.69, 262.5], ["TopMetal1", 72.69, 412.5], ["TopMetal1", 72.69, 562.5],
  ["TopMetal1", 72.69, 712.5], ["TopMetal1", 72.69, 862.5], ["TopMetal1", 72.69, 1012.5], ["TopMetal1", 72.69, 1162.5],
  ["TopMetal1", 72.69, 1312.5], ["TopMetal1", 72.69, 1462.5], ["TopMetal1", 72.69, 1612.5], ["TopMetal1", 171.46, 112.5],
  ["TopMetal1", 171.46, 262.5], ["TopMetal1", 171.46, 412.5], ["TopMetal1", 171.46, 562.5], ["TopMetal1", 171.46, 712.5],
  ["TopMetal1", 171.46, 862.5], ["TopMetal1", 171.46, 1012.5], ["TopMetal1", 171.46, 1162.5], ["TopMetal1", 171.46, 1312.5],
  ["TopMetal1", 171.46, 1462.5], ["TopMetal1", 171.46, 1612.5], ["TopMetal1", 258.23, 112.5], ["TopMetal1", 258.23, 262.5],
  ["TopMetal1", 258.23, 412.5], ["TopMetal1", 258.23, 562.5], ["TopMetal1", 258.23, 712.5], ["TopMetal1", 258.23, 862.5],
  ["TopMetal1", 258.23, 1012.5], ["TopMetal1", 258.23, 1162.5], ["TopMetal1", 258.23, 1312.5], ["TopMetal1", 258.23, 1462.5],
  ["TopMetal1", 258.23, 1612.5], ["TopMetal1", 404.25, 112.5], ["TopMetal1", 404.25, 262.5], ["TopMetal1", 404.25, 412.5],
  ["TopMetal1", 404.25, 562.5], ["TopMetal1", 404.25, 712.5], ["TopMetal1", 404.25, 862.5], ["TopMetal1", 404.25, 1012.5],
  ["TopMetal1", 404.25, 1162.5], ["TopMetal1", 404.25, 1312.5], ["TopMetal1", 404.25, 1462.5], ["TopMetal1", 404.25, 1612.5],
  ["TopMetal1", 503.02, 112.5], ["TopMetal1", 503.02, 262.5], ["TopMetal1", 503.02, 412.5], ["TopMetal1", 503.02, 562.5],
  ["TopMetal1", 503.02, 712.5], ["TopMetal1", 503.02, 862.5], ["TopMetal1", 503.02, 1012.5], ["TopMetal1", 503.02, 1162.5],
  ["TopMetal1", 503.02, 1312.5], ["TopMetal1", 503.02, 1462.5], ["TopMetal1", 503.02, 1612.5], ["TopMetal1", 589.79, 112.5],
  ["TopMetal1", 589.79, 262.5], ["TopMetal1", 589.79, 412.5], ["TopMetal1", 589.79, 562.5], ["TopMetal1", 589.79, 712.5],
  ["TopMetal1", 589.79, 862.5], ["TopMetal1", 589.79, 1012.5], ["TopMetal1", 589.79, 1162.5], ["TopMetal1", 589.79, 1312.5],
  ["TopMetal1", 589.79, 1462.5], ["TopMetal1", 589.79, 1612.5], ["TopMetal1", 665.80, 862.5], ["TopMetal1", 665.80, 1012.5],
  ["TopMetal1", 665.80, 1162.5], ["TopMetal1", 665.80, 1312.5], ["TopMetal1", 665.80, 1462.5], ["TopMetal1", 665.80, 1612.5],
  ["TopMetal1", 741.40, 862.5], ["TopMetal1", 741.40, 1012.5], ["TopMetal1", 741.40, 1162.5], ["TopMetal1", 741.40, 1312.5],
  ["TopMetal1", 741.40, 1462.5], ["TopMetal1", 741.40, 1612.5], ["TopMetal1", 817.00, 862.5], ["TopMetal1", 817.00, 1012.5],
  ["TopMetal1", 817.00, 1162.5], ["TopMetal1", 817.00, 1312.5], ["TopMetal1", 817.00, 1462.5], ["TopMetal1", 817.00, 1612.5],
  ["TopMetal1", 892.60, 862.5], ["TopMetal1", 892.60, 1012.5], ["TopMetal1", 892.60, 1162.5], ["TopMetal1", 892.60, 1312.5],
  ["TopMetal1", 892.60, 1462.5], ["TopMetal1", 892.60, 1612.5], ["TopMetal1", 968.20, 862.5], ["TopMetal1", 968.20, 1012.5],
  ["TopMetal1", 968.20, 1162.5], ["TopMetal1", 968.20, 1312.5], ["TopMetal1", 968.20, 1462.5], ["TopMetal1", 968.20, 1612.5],
  ["TopMetal1", 1043.80, 862.5], ["TopMetal1", 1043.80, 1012.5], ["TopMetal1", 1043.80, 1162.5], ["TopMetal1", 1043.80, 1312.5],
  ["TopMetal1", 1043.80, 1462.5], ["TopMetal1", 1043.80, 1612.5], ["TopMetal1", 1119.40, 862.5], ["TopMetal1", 1119.40, 1012.5],
  ["TopMetal1", 1119.40, 1162.5], ["TopMetal1", 1119.40, 1312.5], ["TopMetal1", 1119.40, 1462.5], ["TopMetal1", 1119.40, 1612.5],
  ["TopMetal1", 1195.00, 862.5], ["TopMetal1", 1195.00, 1012.5], ["TopMetal1", 1195.00, 1162.5], ["TopMetal1", 1195.00, 1312.5],
  ["TopMetal1", 1195.00, 1462.5], ["TopMetal1", 1195.00, 1612.5], ["TopMetal1", 1270.60, 862.5], ["TopMetal1", 1270.60, 1012.5],
  ["TopMetal1", 1270.60, 1162.5], ["TopMetal1", 1270.60, 1312.5], ["TopMetal1", 1270.60, 1462.5], ["TopMetal1", 1270.60, 1612.5],
]

# the committed hand-off views, each rebuilt by make views and make own-loops
[[rebuilt]]
committed = "handoff/tse.lef"
built = "build/tse/views/tse.lef"

[[rebuilt]]
committed = "handoff/tse_*.lib"
built = "build/tse/views/tse_*.lib"

[[rebuilt]]
committed = "handoff/tse_*.sdc"
built = "build/tse/views/tse_*.sdc"

[[rebuilt]]
committed = "handoff/tse_loops.txt"
built = "build/tse/own/loop_report.txt"

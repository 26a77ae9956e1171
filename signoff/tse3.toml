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
sources.VDD = [
  ["TopMetal1", 41.34, 37.5], ["TopMetal1", 41.34, 187.5], ["TopMetal1", 41.34, 337.5], ["TopMetal1", 41.34, 487.5],
  ["TopMetal1", 41.34, 637.5], ["TopMetal1", 41.34, 787.5], ["TopMetal1", 41.34, 937.5], ["TopMetal1", 41.34, 1087.5],
  ["TopMetal1", 41.34, 1237.5], ["TopMetal1", 41.34, 1387.5], ["TopMetal1", 41.34, 1537.5], ["TopMetal1", 104.05, 37.5],
  ["TopMetal1", 104.05, 187.5], ["TopMetal1", 104.05, 337.5], ["TopMetal1", 104.05, 487.5], ["TopMetal1", 104.05, 637.5],
  ["TopMetal1", 104.05, 787.5], ["TopMetal1", 104.05, 937.5], ["TopMetal1", 104.05, 1087.5], ["TopMetal1", 104.05, 1237.5],
  ["TopMetal1", 104.05, 1387.5], ["TopMetal1", 104.05, 1537.5], ["TopMetal1", 167.38, 37.5], ["TopMetal1", 167.38, 187.5],
  ["TopMetal1", 167.38, 337.5], ["TopMetal1", 167.38, 487.5], ["TopMetal1", 167.38, 637.5], ["TopMetal1", 167.38, 787.5],
  ["TopMetal1", 167.38, 937.5], ["TopMetal1", 167.38, 1087.5], ["TopMetal1", 167.38, 1237.5], ["TopMetal1", 167.38, 1387.5],
  ["TopMetal1", 167.38, 1537.5], ["TopMetal1", 242.71, 37.5], ["TopMetal1", 242.71, 187.5], ["TopMetal1", 242.71, 337.5],
  ["TopMetal1", 242.71, 487.5], ["TopMetal1", 242.71, 637.5], ["TopMetal1", 242.71, 787.5], ["TopMetal1", 242.71, 937.5],
  ["TopMetal1", 242.71, 1087.5], ["TopMetal1", 242.71, 1237.5], ["TopMetal1", 242.71, 1387.5], ["TopMetal1", 242.71, 1537.5],
  ["TopMetal1", 305.42, 37.5], ["TopMetal1", 305.42, 187.5], ["TopMetal1", 305.42, 337.5], ["TopMetal1", 305.42, 487.5],
  ["TopMetal1", 305.42, 637.5], ["TopMetal1", 305.42, 787.5], ["TopMetal1", 305.42, 937.5], ["TopMetal1", 305.42, 1087.5],
  ["TopMetal1", 305.42, 1237.5], ["TopMetal1", 305.42, 1387.5], ["TopMetal1", 305.42, 1537.5], ["TopMetal1", 388.74, 37.5],
  ["TopMetal1", 388.74, 187.5], ["TopMetal1", 388.74, 337.5], ["TopMetal1", 388.74, 487.5], ["TopMetal1", 388.74, 637.5],
  ["TopMetal1", 388.74, 787.5], ["TopMetal1", 388.74, 937.5], ["TopMetal1", 388.74, 1087.5], ["TopMetal1", 388.74, 1237.5],
  ["TopMetal1", 388.74, 1387.5], ["TopMetal1", 388.74, 1537.5], ["TopMetal1", 451.45, 37.5], ["TopMetal1", 451.45, 187.5],
  ["TopMetal1", 451.45, 337.5], ["TopMetal1", 451.45, 487.5], ["TopMetal1", 451.45, 637.5], ["TopMetal1", 451.45, 787.5],
  ["TopMetal1", 451.45, 937.5], ["TopMetal1", 451.45, 1087.5], ["TopMetal1", 451.45, 1237.5], ["TopMetal1", 451.45, 1387.5],
  ["TopMetal1", 451.45, 1537.5], ["TopMetal1", 514.78, 37.5], ["TopMetal1", 514.78, 187.5], ["TopMetal1", 514.78, 337.5],
  ["TopMetal1", 514.78, 487.5], ["TopMetal1", 514.78, 637.5], ["TopMetal1", 514.78, 787.5], ["TopMetal1", 514.78, 937.5],
  ["TopMetal1", 514.78, 1087.5], ["TopMetal1", 514.78, 1237.5], ["TopMetal1", 514.78, 1387.5], ["TopMetal1", 514.78, 1537.5],
  ["TopMetal1", 590.11, 37.5], ["TopMetal1", 590.11, 187.5], ["TopMetal1", 590.11, 337.5], ["TopMetal1", 590.11, 487.5],
  ["TopMetal1", 590.11, 637.5], ["TopMetal1", 590.11, 787.5], ["TopMetal1", 590.11, 937.5], ["TopMetal1", 590.11, 1087.5],
  ["TopMetal1", 590.11, 1237.5], ["TopMetal1", 590.11, 1387.5], ["TopMetal1", 590.11, 1537.5], ["TopMetal1", 652.82, 37.5],
  ["TopMetal1", 652.82, 187.5], ["TopMetal1", 652.82, 337.5], ["TopMetal1", 652.82, 487.5], ["TopMetal1", 652.82, 637.5],
  ["TopMetal1", 652.82, 787.5], ["TopMetal1", 652.82, 937.5], ["TopMetal1", 652.82, 1087.5], ["TopMetal1", 652.82, 1237.5],
  ["TopMetal1", 652.82, 1387.5], ["TopMetal1", 652.82, 1537.5], ["TopMetal1", 736.14, 37.5], ["TopMetal1", 736.14, 187.5],
  ["TopMetal1", 736.14, 337.5], ["TopMetal1", 736.14, 487.5], ["TopMetal1", 736.14, 637.5], ["TopMetal1", 736.14, 787.5],
  ["TopMetal1", 736.14, 937.5], ["TopMetal1", 736.14, 1087.5], ["TopMetal1", 736.14, 1237.5], ["TopMetal1", 736.14, 1387.5],
  ["TopMetal1", 736.14, 1537.5], ["TopMetal1", 798.85, 37.5], ["TopMetal1", 798.85, 187.5], ["TopMetal1", 798.85, 337.5],
  ["TopMetal1", 798.85, 487.5], ["TopMetal1", 798.85, 637.5], ["TopMetal1", 798.85, 787.5], ["TopMetal1", 798.85, 937.5],
  ["TopMetal1", 798.85, 1087.5], ["TopMetal1", 798.85, 1237.5], ["TopMetal1", 798.85, 1387.5], ["TopMetal1", 798.85, 1537.5],
  ["TopMetal1", 862.18, 37.5], ["TopMetal1", 862.18, 187.5], ["TopMetal1", 862.18, 337.5], ["TopMetal1", 862.18, 487.5],
  ["TopMetal1", 862.18, 637.5], ["TopMetal1", 862.18, 787.5], ["TopMetal1", 862.18, 937.5], ["TopMetal1", 862.18, 1087.5],
  ["TopMetal1", 862.18, 1237.5], ["TopMetal1", 862.18, 1387.5], ["TopMetal1", 862.18, 1537.5], ["TopMetal1", 937.51, 37.5],
  ["TopMetal1", 937.51, 187.5], ["TopMetal1", 937.51, 337.5], ["TopMetal1", 937.51, 487.5], ["TopMetal1", 937.51, 637.5],
  ["TopMetal1", 937.51, 787.5], ["TopMetal1", 937.51, 937.5], ["TopMetal1", 937.51, 1087.5], ["TopMetal1", 937.51, 1237.5],
  ["TopMetal1", 937.51, 1387.5], ["TopMetal1", 937.51, 1537.5], ["TopMetal1", 1000.22, 37.5], ["TopMetal1", 1000.22, 187.5],
  ["TopMetal1", 1000.22, 337.5], ["TopMetal1", 1000.22, 487.5], ["TopMetal1", 1000.22, 637.5], ["TopMetal1", 1000.22, 787.5],
  ["TopMetal1", 1000.22, 937.5], ["TopMetal1", 1000.22, 1087.5], ["TopMetal1", 1000.22, 1237.5], ["TopMetal1", 1000.22, 1387.5],
  ["TopMetal1", 1000.22, 1537.5], ["TopMetal1", 1054.88, 937.5], ["TopMetal1", 1054.88, 1087.5], ["TopMetal1", 1054.88, 1237.5],
  ["TopMetal1", 1054.88, 1387.5], ["TopMetal1", 1054.88, 1537.5], ["TopMetal1", 1130.48, 937.5], ["TopMetal1", 1130.48, 1087.5],
  ["TopMetal1", 1130.48, 1237.5], ["TopMetal1", 1130.48, 1387.5], ["TopMetal1", 1130.48, 1537.5], ["TopMetal1", 1206.08, 937.5],
  ["TopMetal1", 1206.08, 1087.5], ["TopMetal1", 1206.08, 1237.5], ["TopMetal1", 1206.08, 1387.5], ["TopMetal1", 1206.08, 1537.5],
  ["TopMetal1", 1281.68, 937.5], ["TopMetal1", 1281.68, 1087.5], ["TopMetal1", 1281.68, 1237.5], ["TopMetal1", 1281.68, 1387.5],
  ["TopMetal1", 1281.68, 1537.5], ["TopMetal1", 1357.28, 937.5], ["TopMetal1", 1357.28, 1087.5], ["TopMetal1", 1357.28, 1237.5],
  ["TopMetal1", 1357.28, 1387.5], ["TopMetal1", 1357.28, 1537.5], ["TopMetal1", 1432.88, 937.5], ["TopMetal1", 1432.88, 1087.5],
  ["TopMetal1", 1432.88, 1237.5], ["TopMetal1", 1432.88, 1387.5], ["TopMetal1", 1432.88, 1537.5], ["TopMetal1", 1508.48, 937.5],
  ["TopMetal1", 1508.48, 1087.5], ["TopMetal1", 1508.48, 1237.5], ["TopMetal1", 1508.48, 1387.5], ["TopMetal1", 1508.48, 1537.5],
  ["TopMetal1", 1584.08, 937.5], ["TopMetal1", 1584.08, 1087.5], ["TopMetal1", 1584.08, 1237.5], ["TopMetal1", 1584.08, 1387.5],
  ["TopMetal1", 1584.08, 1537.5], ["TopMetal1", 1659.68, 937.5], ["TopMetal1", 1659.68, 1087.5], ["TopMetal1", 1659.68, 1237.5],
  ["TopMetal1", 1659.68, 1387.5], ["TopMetal1", 1659.68, 1537.5], ["TopMetal1", 1735.28, 937.5], ["TopMetal1", 1735.28, 1087.5],
  ["TopMetal1", 1735.28, 1237.5], ["TopMetal1", 1735.28, 1387.5], ["TopMetal1", 1735.28, 1537.5], ["TopMetal1", 1810.88, 937.5],
  ["TopMetal1", 1810.88, 1087.5], ["TopMetal1", 1810.88, 1237.5], ["TopMetal1", 1810.88, 1387.5], ["TopMetal1", 1810.88, 1537.5],
  ["TopMetal1", 1886.48, 937.5], ["TopMetal1", 1886.48, 1087.5], ["TopMetal1", 1886.48, 1237.5], ["TopMetal1", 1886.48, 1387.5],
  ["TopMetal1", 1886.48, 1537.5], ["TopMetal1", 1962.08, 937.5], ["TopMetal1", 1962.08, 1087.5], ["TopMetal1", 1962.08, 1237.5],
  ["TopMetal1", 1962.08, 1387.5], ["TopMetal1", 1962.08, 1537.5], ["TopMetal1", 2037.68, 937.5], ["TopMetal1", 2037.68, 1087.5],
  ["TopMetal1", 2037.68, 1237.5], ["TopMetal1", 2037.68, 1387.5], ["TopMetal1", 2037.68, 1537.5],
]
sources.VSS = [
  ["TopMetal1", 72.69, 112.5], ["TopMetal1", 72.69, 262.5], ["TopMetal1", 72.69, 412.5], ["TopMetal1", 72.69, 562.5],
  ["TopMetal1", 72.69, 712.5], ["TopMetal1", 72.69, 862.5], ["TopMetal1", 72.69, 1012.5], ["TopMetal1", 72.69, 1162.5],
  ["TopMetal1", 72.69, 1312.5], ["TopMetal1", 72.69, 1462.5], ["TopMetal1", 72.69, 1612.5], ["TopMetal1", 179.38, 112.5],
  ["TopMetal1", 179.38, 262.5], ["TopMetal1", 179.38, 412.5], ["TopMetal1", 179.38, 562.5], ["TopMetal1", 179.38, 712.5],
  ["TopMetal1", 179.38, 862.5], ["TopMetal1", 179.38, 1012.5], ["TopMetal1", 179.38, 1162.5], ["TopMetal1", 179.38, 1312.5],
  ["TopMetal1", 179.38, 1462.5], ["TopMetal1", 179.38, 1612.5], ["TopMetal1", 274.07, 112.5], ["TopMetal1", 274.07, 262.5],
  ["TopMetal1", 274.07, 412.5], ["TopMetal1", 274.07, 562.5], ["TopMetal1", 274.07, 712.5], ["TopMetal1", 274.07, 862.5],
  ["TopMetal1", 274.07, 1012.5], ["TopMetal1", 274.07, 1162.5], ["TopMetal1", 274.07, 1312.5], ["TopMetal1", 274.07, 1462.5],
  ["TopMetal1", 274.07, 1612.5], ["TopMetal1", 420.09, 112.5], ["TopMetal1", 420.09, 262.5], ["TopMetal1", 420.09, 412.5],
  ["TopMetal1", 420.09, 562.5], ["TopMetal1", 420.09, 712.5], ["TopMetal1", 420.09, 862.5], ["TopMetal1", 420.09, 1012.5],
  ["TopMetal1", 420.09, 1162.5], ["TopMetal1", 420.09, 1312.5], ["TopMetal1", 420.09, 1462.5], ["TopMetal1", 420.09, 1612.5],
  ["TopMetal1", 526.78, 112.5], ["TopMetal1", 526.78, 262.5], ["TopMetal1", 526.78, 412.5], ["TopMetal1", 526.78, 562.5],
  ["TopMetal1", 526.78, 712.5], ["TopMetal1", 526.78, 862.5], ["TopMetal1", 526.78, 1012.5], ["TopMetal1", 526.78, 1162.5],
  ["TopMetal1", 526.78, 1312.5], ["TopMetal1", 526.78, 1462.5], ["TopMetal1", 526.78, 1612.5], ["TopMetal1", 621.47, 112.5],
  ["TopMetal1", 621.47, 262.5], ["TopMetal1", 621.47, 412.5], ["TopMetal1", 621.47, 562.5], ["TopMetal1", 621.47, 712.5],
  ["TopMetal1", 621.47, 862.5], ["TopMetal1", 621.47, 1012.5], ["TopMetal1", 621.47, 1162.5], ["TopMetal1", 621.47, 1312.5],
  ["TopMetal1", 621.47, 1462.5], ["TopMetal1", 621.47, 1612.5], ["TopMetal1", 767.49, 112.5], ["TopMetal1", 767.49, 262.5],
  ["TopMetal1", 767.49, 412.5], ["TopMetal1", 767.49, 562.5], ["TopMetal1", 767.49, 712.5], ["TopMetal1", 767.49, 862.5],
  ["TopMetal1", 767.49, 1012.5], ["TopMetal1", 767.49, 1162.5], ["TopMetal1", 767.49, 1312.5], ["TopMetal1", 767.49, 1462.5],
  ["TopMetal1", 767.49, 1612.5], ["TopMetal1", 874.18, 112.5], ["TopMetal1", 874.18, 262.5], ["TopMetal1", 874.18, 412.5],
  ["TopMetal1", 874.18, 562.5], ["TopMetal1", 874.18, 712.5], ["TopMetal1", 874.18, 862.5], ["TopMetal1", 874.18, 1012.5],
  ["TopMetal1", 874.18, 1162.5], ["TopMetal1", 874.18, 1312.5], ["TopMetal1", 874.18, 1462.5], ["TopMetal1", 874.18, 1612.5],
  ["TopMetal1", 968.87, 112.5], ["TopMetal1", 968.87, 262.5], ["TopMetal1", 968.87, 412.5], ["TopMetal1", 968.87, 562.5],
  ["TopMetal1", 968.87, 712.5], ["TopMetal1", 968.87, 862.5], ["TopMetal1", 968.87, 1012.5], ["TopMetal1", 968.87, 1162.5],
  ["TopMetal1", 968.87, 1312.5], ["TopMetal1", 968.87, 1462.5], ["TopMetal1", 968.87, 1612.5], ["TopMetal1", 1044.88, 862.5],
  ["TopMetal1", 1044.88, 1012.5], ["TopMetal1", 1044.88, 1162.5], ["TopMetal1", 1044.88, 1312.5], ["TopMetal1", 1044.88, 1462.5],
  ["TopMetal1", 1044.88, 1612.5], ["TopMetal1", 1120.48, 862.5], ["TopMetal1", 1120.48, 1012.5], ["TopMetal1", 1120.48, 1162.5],
  ["TopMetal1", 1120.48, 1312.5], ["TopMetal1", 1120.48, 1462.5], ["TopMetal1", 1120.48, 1612.5], ["TopMetal1", 1196.08, 862.5],
  ["TopMetal1", 1196.08, 1012.5], ["TopMetal1", 1196.08, 1162.5], ["TopMetal1", 1196.08, 1312.5], ["TopMetal1", 1196.08, 1462.5],
  ["TopMetal1", 1196.08, 1612.5], ["TopMetal1", 1271.68, 862.5], ["TopMetal1", 1271.68, 1012.5], ["TopMetal1", 1271.68, 1162.5],
  ["TopMetal1", 1271.68, 1312.5], ["TopMetal1", 1271.68, 1462.5], ["TopMetal1", 1271.68, 1612.5], ["TopMetal1", 1347.28, 862.5],
  ["TopMetal1", 1347.28, 1012.5], ["TopMetal1", 1347.28, 1162.5], ["TopMetal1", 1347.28, 1312.5], ["TopMetal1", 1347.28, 1462.5],
  ["TopMetal1", 1347.28, 1612.5], ["TopMetal1", 1422.88, 862.5], ["TopMetal1", 1422.88, 1012.5], ["TopMetal1", 1422.88, 1162.5],
  ["TopMetal1", 1422.88, 1312.5], ["TopMetal1", 1422.88, 1462.5], ["TopMetal1", 1422.88, 1612.5], ["TopMetal1", 1498.48, 862.5],
  ["TopMetal1", 1498.48, 1012.5], ["TopMetal1", 1498.48, 1162.5], ["TopMetal1", 1498.48, 1312.5], ["TopMetal1", 1498.48, 1462.5],
  ["TopMetal1", 1498.48, 1612.5], ["TopMetal1", 1574.08, 862.5], ["TopMetal1", 1574.08, 1012.5], ["TopMetal1", 1574.08, 1162.5],
  ["TopMetal1", 1574.08, 1312.5], ["TopMetal1", 1574.08, 1462.5], ["TopMetal1", 1574.08, 1612.5], ["TopMetal1", 1649.68, 862.5],
  ["TopMetal1", 1649.68, 1012.5], ["TopMetal1", 1649.68, 1162.5], ["TopMetal1", 1649.68, 1312.5], ["TopMetal1", 1649.68, 1462.5],
  ["TopMetal1", 1649.68, 1612.5], ["TopMetal1", 1725.28, 862.5], ["TopMetal1", 1725.28, 1012.5], ["TopMetal1", 1725.28, 1162.5],
  ["TopMetal1", 1725.28, 1312.5], ["TopMetal1", 1725.28, 1462.5], ["TopMetal1", 1725.28, 1612.5], ["TopMetal1", 1800.88, 862.5],
  ["TopMetal1", 1800.88, 1012.5], ["TopMetal1", 1800.88, 1162.5], ["TopMetal1", 1800.88, 1312.5], ["TopMetal1", 1800.88, 1462.5],
  ["TopMetal1", 1800.88, 1612.5], ["TopMetal1", 1876.48, 862.5], ["TopMetal1", 1876.48, 1012.5], ["TopMetal1", 1876.48, 1162.5],
  ["TopMetal1", 1876.48, 1312.5], ["TopMetal1", 1876.48, 1462.5], ["TopMetal1", 1876.48, 1612.5], ["TopMetal1", 1952.08, 862.5],
  ["TopMetal1", 1952.08, 1012.5], ["TopMetal1", 1952.08, 1162.5], ["TopMetal1", 1952.08, 1312.5], ["TopMetal1", 1952.08, 1462.5],
  ["TopMetal1", 1952.08, 1612.5], ["TopMetal1", 2027.68, 862.5], ["TopMetal1", 2027.68, 1012.5], ["TopMetal1", 2027.68, 1162.5],
  ["TopMetal1", 2027.68, 1312.5], ["TopMetal1", 2027.68, 1462.5], ["TopMetal1", 2027.68, 1612.5],
]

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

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
  ["TopMetal1", 104.05, 1387.5], ["TopMetal1", 104.05, 1537.5], ["TopMetal1", 169.06, 37.5], ["TopMetal1", 169.06, 187.5],
  ["TopMetal1", 169.06, 337.5], ["TopMetal1", 169.06, 487.5], ["TopMetal1", 169.06, 637.5], ["TopMetal1", 169.06, 787.5],
  ["TopMetal1", 169.06, 937.5], ["TopMetal1", 169.06, 1087.5], ["TopMetal1", 169.06, 1237.5], ["TopMetal1", 169.06, 1387.5],
  ["TopMetal1", 169.06, 1537.5], ["TopMetal1", 246.07, 37.5], ["TopMetal1", 246.07, 187.5], ["TopMetal1", 246.07, 337.5],
  ["TopMetal1", 246.07, 487.5], ["TopMetal1", 246.07, 637.5], ["TopMetal1", 246.07, 787.5], ["TopMetal1", 246.07, 937.5],
  ["TopMetal1", 246.07, 1087.5], ["TopMetal1", 246.07, 1237.5], ["TopMetal1", 246.07, 1387.5], ["TopMetal1", 246.07, 1537.5],
  ["TopMetal1", 308.78, 37.5], ["TopMetal1", 308.78, 187.5], ["TopMetal1", 308.78, 337.5], ["TopMetal1", 308.78, 487.5],
  ["TopMetal1", 308.78, 637.5], ["TopMetal1", 308.78, 787.5], ["TopMetal1", 308.78, 937.5], ["TopMetal1", 308.78, 1087.5],
  ["TopMetal1", 308.78, 1237.5], ["TopMetal1", 308.78, 1387.5], ["TopMetal1", 308.78, 1537.5], ["TopMetal1", 392.10, 37.5],
  ["TopMetal1", 392.10, 187.5], ["TopMetal1", 392.10, 337.5], ["TopMetal1", 392.10, 487.5], ["TopMetal1", 392.10, 637.5],
  ["TopMetal1", 392.10, 787.5], ["TopMetal1", 392.10, 937.5], ["TopMetal1", 392.10, 1087.5], ["TopMetal1", 392.10, 1237.5],
  ["TopMetal1", 392.10, 1387.5], ["TopMetal1", 392.10, 1537.5], ["TopMetal1", 454.81, 37.5], ["TopMetal1", 454.81, 187.5],
  ["TopMetal1", 454.81, 337.5], ["TopMetal1", 454.81, 487.5], ["TopMetal1", 454.81, 637.5], ["TopMetal1", 454.81, 787.5],
  ["TopMetal1", 454.81, 937.5], ["TopMetal1", 454.81, 1087.5], ["TopMetal1", 454.81, 1237.5], ["TopMetal1", 454.81, 1387.5],
  ["TopMetal1", 454.81, 1537.5], ["TopMetal1", 519.82, 37.5], ["TopMetal1", 519.82, 187.5], ["TopMetal1", 519.82, 337.5],
  ["TopMetal1", 519.82, 487.5], ["TopMetal1", 519.82, 637.5], ["TopMetal1", 519.82, 787.5], ["TopMetal1", 519.82, 937.5],
  ["TopMetal1", 519.82, 1087.5], ["TopMetal1", 519.82, 1237.5], ["TopMetal1", 519.82, 1387.5], ["TopMetal1", 519.82, 1537.5],
  ["TopMetal1", 596.83, 37.5], ["TopMetal1", 596.83, 187.5], ["TopMetal1", 596.83, 337.5], ["TopMetal1", 596.83, 487.5],
  ["TopMetal1", 596.83, 637.5], ["TopMetal1", 596.83, 787.5], ["TopMetal1", 596.83, 937.5], ["TopMetal1", 596.83, 1087.5],
  ["TopMetal1", 596.83, 1237.5], ["TopMetal1", 596.83, 1387.5], ["TopMetal1", 596.83, 1537.5], ["TopMetal1", 659.54, 37.5],
  ["TopMetal1", 659.54, 187.5], ["TopMetal1", 659.54, 337.5], ["TopMetal1", 659.54, 487.5], ["TopMetal1", 659.54, 637.5],
  ["TopMetal1", 659.54, 787.5], ["TopMetal1", 659.54, 937.5], ["TopMetal1", 659.54, 1087.5], ["TopMetal1", 659.54, 1237.5],
  ["TopMetal1", 659.54, 1387.5], ["TopMetal1", 659.54, 1537.5], ["TopMetal1", 742.86, 37.5], ["TopMetal1", 742.86, 187.5],
  ["TopMetal1", 742.86, 337.5], ["TopMetal1", 742.86, 487.5], ["TopMetal1", 742.86, 637.5], ["TopMetal1", 742.86, 787.5],
  ["TopMetal1", 742.86, 937.5], ["TopMetal1", 742.86, 1087.5], ["TopMetal1", 742.86, 1237.5], ["TopMetal1", 742.86, 1387.5],
  ["TopMetal1", 742.86, 1537.5], ["TopMetal1", 805.57, 37.5], ["TopMetal1", 805.57, 187.5], ["TopMetal1", 805.57, 337.5],
  ["TopMetal1", 805.57, 487.5], ["TopMetal1", 805.57, 637.5], ["TopMetal1", 805.57, 787.5], ["TopMetal1", 805.57, 937.5],
  ["TopMetal1", 805.57, 1087.5], ["TopMetal1", 805.57, 1237.5], ["TopMetal1", 805.57, 1387.5], ["TopMetal1", 805.57, 1537.5],
  ["TopMetal1", 870.58, 37.5], ["TopMetal1", 870.58, 187.5], ["TopMetal1", 870.58, 337.5], ["TopMetal1", 870.58, 487.5],
  ["TopMetal1", 870.58, 637.5], ["TopMetal1", 870.58, 787.5], ["TopMetal1", 870.58, 937.5], ["TopMetal1", 870.58, 1087.5],
  ["TopMetal1", 870.58, 1237.5], ["TopMetal1", 870.58, 1387.5], ["TopMetal1", 870.58, 1537.5], ["TopMetal1", 947.59, 37.5],
  ["TopMetal1", 947.59, 187.5], ["TopMetal1", 947.59, 337.5], ["TopMetal1", 947.59, 487.5], ["TopMetal1", 947.59, 637.5],
  ["TopMetal1", 947.59, 787.5], ["TopMetal1", 947.59, 937.5], ["TopMetal1", 947.59, 1087.5], ["TopMetal1", 947.59, 1237.5],
  ["TopMetal1", 947.59, 1387.5], ["TopMetal1", 947.59, 1537.5], ["TopMetal1", 1010.30, 37.5], ["TopMetal1", 1010.30, 187.5],
  ["TopMetal1", 1010.30, 337.5], ["TopMetal1", 1010.30, 487.5], ["TopMetal1", 1010.30, 637.5], ["TopMetal1", 1010.30, 787.5],
  ["TopMetal1", 1010.30, 937.5], ["TopMetal1", 1010.30, 1087.5], ["TopMetal1", 1010.30, 1237.5], ["TopMetal1", 1010.30, 1387.5],
  ["TopMetal1", 1010.30, 1537.5], ["TopMetal1", 1064.96, 937.5], ["TopMetal1", 1064.96, 1087.5], ["TopMetal1", 1064.96, 1237.5],
  ["TopMetal1", 1064.96, 1387.5], ["TopMetal1", 1064.96, 1537.5], ["TopMetal1", 1140.56, 937.5], ["TopMetal1", 1140.56, 1087.5],
  ["TopMetal1", 1140.56, 1237.5], ["TopMetal1", 1140.56, 1387.5], ["TopMetal1", 1140.56, 1537.5], ["TopMetal1", 1216.16, 937.5],
  ["TopMetal1", 1216.16, 1087.5], ["TopMetal1", 1216.16, 1237.5], ["TopMetal1", 1216.16, 1387.5], ["TopMetal1", 1216.16, 1537.5],
  ["TopMetal1", 1291.76, 937.5], ["TopMetal1", 1291.76, 1087.5], ["TopMetal1", 1291.76, 1237.5], ["TopMetal1", 1291.76, 1387.5],
  ["TopMetal1", 1291.76, 1537.5], ["TopMetal1", 1367.36, 937.5], ["TopMetal1", 1367.36, 1087.5], ["TopMetal1", 1367.36, 1237.5],
  ["TopMetal1", 1367.36, 1387.5], ["TopMetal1", 1367.36, 1537.5], ["TopMetal1", 1442.96, 937.5], ["TopMetal1", 1442.96, 1087.5],
  ["TopMetal1", 1442.96, 1237.5], ["TopMetal1", 1442.96, 1387.5], ["TopMetal1", 1442.96, 1537.5], ["TopMetal1", 1518.56, 937.5],
  ["TopMetal1", 1518.56, 1087.5], ["TopMetal1", 1518.56, 1237.5], ["TopMetal1", 1518.56, 1387.5], ["TopMetal1", 1518.56, 1537.5],
  ["TopMetal1", 1594.16, 937.5], ["TopMetal1", 1594.16, 1087.5], ["TopMetal1", 1594.16, 1237.5], ["TopMetal1", 1594.16, 1387.5],
  ["TopMetal1", 1594.16, 1537.5], ["TopMetal1", 1669.76, 937.5], ["TopMetal1", 1669.76, 1087.5], ["TopMetal1", 1669.76, 1237.5],
  ["TopMetal1", 1669.76, 1387.5], ["TopMetal1", 1669.76, 1537.5], ["TopMetal1", 1745.36, 937.5], ["TopMetal1", 1745.36, 1087.5],
  ["TopMetal1", 1745.36, 1237.5], ["TopMetal1", 1745.36, 1387.5], ["TopMetal1", 1745.36, 1537.5], ["TopMetal1", 1820.96, 937.5],
  ["TopMetal1", 1820.96, 1087.5], ["TopMetal1", 1820.96, 1237.5], ["TopMetal1", 1820.96, 1387.5], ["TopMetal1", 1820.96, 1537.5],
  ["TopMetal1", 1896.56, 937.5], ["TopMetal1", 1896.56, 1087.5], ["TopMetal1", 1896.56, 1237.5], ["TopMetal1", 1896.56, 1387.5],
  ["TopMetal1", 1896.56, 1537.5], ["TopMetal1", 1972.16, 937.5], ["TopMetal1", 1972.16, 1087.5], ["TopMetal1", 1972.16, 1237.5],
  ["TopMetal1", 1972.16, 1387.5], ["TopMetal1", 1972.16, 1537.5], ["TopMetal1", 2047.76, 937.5], ["TopMetal1", 2047.76, 1087.5],
  ["TopMetal1", 2047.76, 1237.5], ["TopMetal1", 2047.76, 1387.5], ["TopMetal1", 2047.76, 1537.5],
]
sources.VSS = [
  ["TopMetal1", 72.69, 112.5], ["TopMetal1", 72.69, 262.5], ["TopMetal1", 72.69, 412.5], ["TopMetal1", 72.69, 562.5],
  ["TopMetal1", 72.69, 712.5], ["TopMetal1", 72.69, 862.5], ["TopMetal1", 72.69, 1012.5], ["TopMetal1", 72.69, 1162.5],
  ["TopMetal1", 72.69, 1312.5], ["TopMetal1", 72.69, 1462.5], ["TopMetal1", 72.69, 1612.5], ["TopMetal1", 181.06, 112.5],
  ["TopMetal1", 181.06, 262.5], ["TopMetal1", 181.06, 412.5], ["TopMetal1", 181.06, 562.5], ["TopMetal1", 181.06, 712.5],
  ["TopMetal1", 181.06, 862.5], ["TopMetal1", 181.06, 1012.5], ["TopMetal1", 181.06, 1162.5], ["TopMetal1", 181.06, 1312.5],
  ["TopMetal1", 181.06, 1462.5], ["TopMetal1", 181.06, 1612.5], ["TopMetal1", 277.43, 112.5], ["TopMetal1", 277.43, 262.5],
  ["TopMetal1", 277.43, 412.5], ["TopMetal1", 277.43, 562.5], ["TopMetal1", 277.43, 712.5], ["TopMetal1", 277.43, 862.5],
  ["TopMetal1", 277.43, 1012.5], ["TopMetal1", 277.43, 1162.5], ["TopMetal1", 277.43, 1312.5], ["TopMetal1", 277.43, 1462.5],
  ["TopMetal1", 277.43, 1612.5], ["TopMetal1", 423.45, 112.5], ["TopMetal1", 423.45, 262.5], ["TopMetal1", 423.45, 412.5],
  ["TopMetal1", 423.45, 562.5], ["TopMetal1", 423.45, 712.5], ["TopMetal1", 423.45, 862.5], ["TopMetal1", 423.45, 1012.5],
  ["TopMetal1", 423.45, 1162.5], ["TopMetal1", 423.45, 1312.5], ["TopMetal1", 423.45, 1462.5], ["TopMetal1", 423.45, 1612.5],
  ["TopMetal1", 531.82, 112.5], ["TopMetal1", 531.82, 262.5], ["TopMetal1", 531.82, 412.5], ["TopMetal1", 531.82, 562.5],
  ["TopMetal1", 531.82, 712.5], ["TopMetal1", 531.82, 862.5], ["TopMetal1", 531.82, 1012.5], ["TopMetal1", 531.82, 1162.5],
  ["TopMetal1", 531.82, 1312.5], ["TopMetal1", 531.82, 1462.5], ["TopMetal1", 531.82, 1612.5], ["TopMetal1", 628.19, 112.5],
  ["TopMetal1", 628.19, 262.5], ["TopMetal1", 628.19, 412.5], ["TopMetal1", 628.19, 562.5], ["TopMetal1", 628.19, 712.5],
  ["TopMetal1", 628.19, 862.5], ["TopMetal1", 628.19, 1012.5], ["TopMetal1", 628.19, 1162.5], ["TopMetal1", 628.19, 1312.5],
  ["TopMetal1", 628.19, 1462.5], ["TopMetal1", 628.19, 1612.5], ["TopMetal1", 774.21, 112.5], ["TopMetal1", 774.21, 262.5],
  ["TopMetal1", 774.21, 412.5], ["TopMetal1", 774.21, 562.5], ["TopMetal1", 774.21, 712.5], ["TopMetal1", 774.21, 862.5],
  ["TopMetal1", 774.21, 1012.5], ["TopMetal1", 774.21, 1162.5], ["TopMetal1", 774.21, 1312.5], ["TopMetal1", 774.21, 1462.5],
  ["TopMetal1", 774.21, 1612.5], ["TopMetal1", 882.58, 112.5], ["TopMetal1", 882.58, 262.5], ["TopMetal1", 882.58, 412.5],
  ["TopMetal1", 882.58, 562.5], ["TopMetal1", 882.58, 712.5], ["TopMetal1", 882.58, 862.5], ["TopMetal1", 882.58, 1012.5],
  ["TopMetal1", 882.58, 1162.5], ["TopMetal1", 882.58, 1312.5], ["TopMetal1", 882.58, 1462.5], ["TopMetal1", 882.58, 1612.5],
  ["TopMetal1", 978.95, 112.5], ["TopMetal1", 978.95, 262.5], ["TopMetal1", 978.95, 412.5], ["TopMetal1", 978.95, 562.5],
  ["TopMetal1", 978.95, 712.5], ["TopMetal1", 978.95, 862.5], ["TopMetal1", 978.95, 1012.5], ["TopMetal1", 978.95, 1162.5],
  ["TopMetal1", 978.95, 1312.5], ["TopMetal1", 978.95, 1462.5], ["TopMetal1", 978.95, 1612.5], ["TopMetal1", 1054.96, 862.5],
  ["TopMetal1", 1054.96, 1012.5], ["TopMetal1", 1054.96, 1162.5], ["TopMetal1", 1054.96, 1312.5], ["TopMetal1", 1054.96, 1462.5],
  ["TopMetal1", 1054.96, 1612.5], ["TopMetal1", 1130.56, 862.5], ["TopMetal1", 1130.56, 1012.5], ["TopMetal1", 1130.56, 1162.5],
  ["TopMetal1", 1130.56, 1312.5], ["TopMetal1", 1130.56, 1462.5], ["TopMetal1", 1130.56, 1612.5], ["TopMetal1", 1206.16, 862.5],
  ["TopMetal1", 1206.16, 1012.5], ["TopMetal1", 1206.16, 1162.5], ["TopMetal1", 1206.16, 1312.5], ["TopMetal1", 1206.16, 1462.5],
  ["TopMetal1", 1206.16, 1612.5], ["TopMetal1", 1281.76, 862.5], ["TopMetal1", 1281.76, 1012.5], ["TopMetal1", 1281.76, 1162.5],
  ["TopMetal1", 1281.76, 1312.5], ["TopMetal1", 1281.76, 1462.5], ["TopMetal1", 1281.76, 1612.5], ["TopMetal1", 1357.36, 862.5],
  ["TopMetal1", 1357.36, 1012.5], ["TopMetal1", 1357.36, 1162.5], ["TopMetal1", 1357.36, 1312.5], ["TopMetal1", 1357.36, 1462.5],
  ["TopMetal1", 1357.36, 1612.5], ["TopMetal1", 1432.96, 862.5], ["TopMetal1", 1432.96, 1012.5], ["TopMetal1", 1432.96, 1162.5],
  ["TopMetal1", 1432.96, 1312.5], ["TopMetal1", 1432.96, 1462.5], ["TopMetal1", 1432.96, 1612.5], ["TopMetal1", 1508.56, 862.5],
  ["TopMetal1", 1508.56, 1012.5], ["TopMetal1", 1508.56, 1162.5], ["TopMetal1", 1508.56, 1312.5], ["TopMetal1", 1508.56, 1462.5],
  ["TopMetal1", 1508.56, 1612.5], ["TopMetal1", 1584.16, 862.5], ["TopMetal1", 1584.16, 1012.5], ["TopMetal1", 1584.16, 1162.5],
  ["TopMetal1", 1584.16, 1312.5], ["TopMetal1", 1584.16, 1462.5], ["TopMetal1", 1584.16, 1612.5], ["TopMetal1", 1659.76, 862.5],
  ["TopMetal1", 1659.76, 1012.5], ["TopMetal1", 1659.76, 1162.5], ["TopMetal1", 1659.76, 1312.5], ["TopMetal1", 1659.76, 1462.5],
  ["TopMetal1", 1659.76, 1612.5], ["TopMetal1", 1735.36, 862.5], ["TopMetal1", 1735.36, 1012.5], ["TopMetal1", 1735.36, 1162.5],
  ["TopMetal1", 1735.36, 1312.5], ["TopMetal1", 1735.36, 1462.5], ["TopMetal1", 1735.36, 1612.5], ["TopMetal1", 1810.96, 862.5],
  ["TopMetal1", 1810.96, 1012.5], ["TopMetal1", 1810.96, 1162.5], ["TopMetal1", 1810.96, 1312.5], ["TopMetal1", 1810.96, 1462.5],
  ["TopMetal1", 1810.96, 1612.5], ["TopMetal1", 1886.56, 862.5], ["TopMetal1", 1886.56, 1012.5], ["TopMetal1", 1886.56, 1162.5],
  ["TopMetal1", 1886.56, 1312.5], ["TopMetal1", 1886.56, 1462.5], ["TopMetal1", 1886.56, 1612.5], ["TopMetal1", 1962.16, 862.5],
  ["TopMetal1", 1962.16, 1012.5], ["TopMetal1", 1962.16, 1162.5], ["TopMetal1", 1962.16, 1312.5], ["TopMetal1", 1962.16, 1462.5],
  ["TopMetal1", 1962.16, 1612.5], ["TopMetal1", 2037.76, 862.5], ["TopMetal1", 2037.76, 1012.5], ["TopMetal1", 2037.76, 1162.5],
  ["TopMetal1", 2037.76, 1312.5], ["TopMetal1", 2037.76, 1462.5], ["TopMetal1", 2037.76, 1612.5],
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

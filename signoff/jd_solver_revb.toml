# jd_solver rev B sign-off configuration: the base revision's, with rev B's design and layout
include = "signoff/jd_solver_revb.limits.toml"
design = "designs/jd_solver_revb.json"
# The bench's twelve runs take 26 to 31 s of the 40 s that the design declares, almost all of it in
# simulating the block, and nearer 40 s on a loaded machine (run record "Bench run time"). No
# stimulus or check can go, so every time-out is doubled.
patience = 2

[vars]
base = "build/jd_solver"

[files]
synth = "build/jd_solver_revb/synth.v"
def = "build/jd_solver_revb/6_final.def"
gds = "build/jd_solver_revb/6_final.gds"

# Rev B is a change in metal alone on the base revision's final layout: the spare cells placed in the
# base are connected and routed, and macros, pins, grid, clock tree, every cell's place and the base
# layers (the same cells in the same places, fill too) stay as they were.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]

# Rev B's own targets: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports beyond the specification's budgets: the scan ports in both modes, the functional ports in
# shift with their functional budgets, and the same driver and load everywhere
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "dm_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "dl_west_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dl_east_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The kit's extra DRC rules run on one core for over an hour at this size, and a release leaves
# them out. make drc-extra runs them on the final GDS of both levels (run record "Strict antennas
# and the extra DRC rules"); sign-off prints that they are left out here.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's own Liberty: the flow platform's slow view limits A_DOUT to 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# The kit's own Liberty: the flow platform's slow view limits A_DOUT to 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after the floorplan; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "The register port ignores address bits [1:0] (interface specification, Register port), so no logic reads them."

# Register-port crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cfg_req", "u_reg_port.status_req"]
modes = ["func"]
reason = "four-phase requests from clk_reg into the core's two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_config_crossing.cfg_ack", "u_reg_port.u_config_crossing.cfg_need", "u_reg_port.u_status_crossing.status_ack"]
modes = ["func"]
reason = "acknowledges and the configuration request from the core into clk_reg's two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cfg_bundle"]
modes = ["func"]
reason = "the configuration bundle is held while cfg_req is high and loaded through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_status_crossing.snapshot"]
modes = ["func"]
reason = "the status snapshot is held while status_req is high and read once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a synchronizer in its own domain"

# Supply feeds: both ends of every TopMetal1 strap, where the chip's grid meets the block's pins.
# Generated by flow/power_sources.py (make power-sources) from the power grid's DEF, 2_3_pdn.def.
[power]
sources.VDD = [
    ["TopMetal1", 71.56, 27.46], ["TopMetal1", 71.56, 1670.17], ["TopMetal1", 147.16, 27.46], ["TopMetal1", 147.16, 1670.17],
    ["TopMetal1", 222.76, 27.46], ["TopMetal1", 222.76, 1670.17], ["TopMetal1", 298.36, 27.46], ["TopMetal1", 298.36, 1670.17],
    ["TopMetal1", 373.96, 27.46], ["TopMetal1", 373.96, 1670.17], ["TopMetal1", 449.56, 27.46], ["TopMetal1", 449.56, 1670.17],
    ["TopMetal1", 525.16, 27.46], ["TopMetal1", 525.16, 1670.17], ["TopMetal1", 600.76, 27.46], ["TopMetal1", 600.76, 1669.76],
    ["TopMetal1", 676.36, 27.46], ["TopMetal1", 676.36, 1669.76], ["TopMetal1", 751.96, 27.46], ["TopMetal1", 751.96, 1669.76],
    ["TopMetal1", 827.56, 27.46], ["TopMetal1", 827.56, 1669.76], ["TopMetal1", 903.16, 27.46], ["TopMetal1", 903.16, 1669.76],
    ["TopMetal1", 978.76, 27.46], ["TopMetal1", 978.76, 1669.76], ["TopMetal1", 1054.36, 27.46], ["TopMetal1", 1054.36, 1669.76],
    ["TopMetal1", 1129.96, 27.46], ["TopMetal1", 1129.96, 1669.76], ["TopMetal1", 1205.56, 27.46], ["TopMetal1", 1205.56, 1669.76],
    ["TopMetal1", 1281.16, 27.46], ["TopMetal1", 1281.16, 1669.76], ["TopMetal1", 1356.76, 27.46], ["TopMetal1", 1356.76, 1670.17],
    ["TopMetal1", 1432.36, 27.46], ["TopMetal1", 1432.36, 1669.76], ["TopMetal1", 1507.96, 27.46], ["TopMetal1", 1507.96, 1669.76],
    ["TopMetal1", 1583.56, 27.46], ["TopMetal1", 1583.56, 1669.76], ["TopMetal1", 1659.16, 27.46], ["TopMetal1", 1659.16, 1669.76],
    ["TopMetal1", 1734.76, 27.46], ["TopMetal1", 1734.76, 1669.76], ["TopMetal1", 1810.36, 27.46], ["TopMetal1", 1810.36, 1669.76],
    ["TopMetal1", 1885.96, 27.46], ["TopMetal1", 1885.96, 1669.76], ["TopMetal1", 1961.56, 27.46], ["TopMetal1", 1961.56, 1669.76],
    ["TopMetal1", 2037.16, 27.46], ["TopMetal1", 2037.16, 1669.76], ["TopMetal1", 2112.76, 27.46], ["TopMetal1", 2112.76, 1669.76],
    ["TopMetal1", 2188.36, 27.46], ["TopMetal1", 2188.36, 1670.17], ["TopMetal1", 2263.96, 27.46], ["TopMetal1", 2263.96, 1670.17],
    ["TopMetal1", 2339.56, 27.46], ["TopMetal1", 2339.56, 1670.17], ["TopMetal1", 2415.16, 27.46], ["TopMetal1", 2415.16, 1670.17],
    ["TopMetal1", 2490.76, 27.46], ["TopMetal1", 2490.76, 1670.17], ["TopMetal1", 2566.36, 27.46], ["TopMetal1", 2566.36, 1670.17],
    ["TopMetal1", 2641.96, 27.46], ["TopMetal1", 2641.96, 1670.17],
]
sources.VSS = [
    ["TopMetal1", 33.76, 27.05], ["TopMetal1", 33.76, 1669.76], ["TopMetal1", 109.36, 27.05], ["TopMetal1", 109.36, 1669.76],
    ["TopMetal1", 184.96, 27.05], ["TopMetal1", 184.96, 1669.76], ["TopMetal1", 260.56, 27.05], ["TopMetal1", 260.56, 1669.76],
    ["TopMetal1", 336.16, 27.05], ["TopMetal1", 336.16, 1669.76], ["TopMetal1", 411.76, 27.05], ["TopMetal1", 411.76, 1669.76],
    ["TopMetal1", 487.36, 27.05], ["TopMetal1", 487.36, 1669.76], ["TopMetal1", 562.96, 27.05], ["TopMetal1", 562.96, 1669.76],
    ["TopMetal1", 638.56, 27.05], ["TopMetal1", 638.56, 1669.76], ["TopMetal1", 714.16, 27.05], ["TopMetal1", 714.16, 1669.76],
    ["TopMetal1", 789.76, 27.05], ["TopMetal1", 789.76, 1669.76], ["TopMetal1", 865.36, 27.05], ["TopMetal1", 865.36, 1669.76],
    ["TopMetal1", 940.96, 27.05], ["TopMetal1", 940.96, 1669.76], ["TopMetal1", 1016.56, 27.05], ["TopMetal1", 1016.56, 1669.76],
    ["TopMetal1", 1092.16, 27.05], ["TopMetal1", 1092.16, 1669.76], ["TopMetal1", 1167.76, 27.05], ["TopMetal1", 1167.76, 1669.76],
    ["TopMetal1", 1243.36, 27.05], ["TopMetal1", 1243.36, 1669.76], ["TopMetal1", 1318.96, 27.05], ["TopMetal1", 1318.96, 1669.76],
    ["TopMetal1", 1394.56, 27.05], ["TopMetal1", 1394.56, 1669.76], ["TopMetal1", 1470.16, 27.05], ["TopMetal1", 1470.16, 1669.76],
    ["TopMetal1", 1545.76, 27.05], ["TopMetal1", 1545.76, 1669.76], ["TopMetal1", 1621.36, 27.05], ["TopMetal1", 1621.36, 1669.76],
    ["TopMetal1", 1696.96, 27.05], ["TopMetal1", 1696.96, 1669.76], ["TopMetal1", 1772.56, 27.05], ["TopMetal1", 1772.56, 1669.76],
    ["TopMetal1", 1848.16, 27.05], ["TopMetal1", 1848.16, 1669.76], ["TopMetal1", 1923.76, 27.05], ["TopMetal1", 1923.76, 1669.76],
    ["TopMetal1", 1999.36, 27.05], ["TopMetal1", 1999.36, 1669.76], ["TopMetal1", 2074.96, 27.05], ["TopMetal1", 2074.96, 1669.76],
    ["TopMetal1", 2150.56, 27.05], ["TopMetal1", 2150.56, 1669.76], ["TopMetal1", 2226.16, 27.05], ["TopMetal1", 2226.16, 1669.76],
    ["TopMetal1", 2301.76, 27.05], ["TopMetal1", 2301.76, 1669.76], ["TopMetal1", 2377.36, 27.05], ["TopMetal1", 2377.36, 1669.76],
    ["TopMetal1", 2452.96, 27.05], ["TopMetal1", 2452.96, 1669.76], ["TopMetal1", 2528.56, 27.05], ["TopMetal1", 2528.56, 1669.76],
    ["TopMetal1", 2604.16, 27.05], ["TopMetal1", 2604.16, 1669.76],
]

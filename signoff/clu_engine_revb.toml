include = "signoff/clu_engine.limits.toml"
name = "clu_engine_revb"
design = "build/eco/revb/designs/clu_engine.json"

# Revision B of the engine, made in metal alone on revision A's final layout
# (eco/eco.mk). Its design is the patched copy in the build folder.
[files]
synth = "build/eco/synth_revb/clu_engine/netlist.v"
def = "build/clu_engine/results/ihp-sg13g2/clu_engine/revb/6_final.def"
gds = "build/clu_engine/results/ihp-sg13g2/clu_engine/revb/6_final.gds"

# PORT BUDGETS
# Derived from the top's logic outside each engine pin (Speedwell-CLU
# Specification, section Port budgets).
[[timing.port]]
name = ["hit_*"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["rec_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["bist_*"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clu_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clu_engine/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/clu_engine/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# The bench's own model behaves as the kit's and can hold one cell stuck,
# which the BIST runs on netlists need.
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]", "hit_data[28]"]
reason = "reserved bits of the lane word, which the engine ignores (Speedwell-CLU Interface, section Lane word)"

# METAL-ONLY CHANGE
# Against revision A's final layout. The change may reach Metal1 to Metal4
# and their vias; the layers above must stay as they were. The three spare
# inverters and the gates whose pins move keep their places and cells.
[frozen]
start = "build/clu_engine/results/ihp-sg13g2/clu_engine/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
# The spare inverters used, the staged register whose D moves to one of
# them, and the two gates that now read the values through them
except = ["spare_045_inv0", "spare_045_inv1", "spare_051_inv0", "u_decode.charge_min_staged[0]$_DFFE_PP0P_", "u_decode._086_", "_09575_"]
reason = "revision B: CHARGE_MIN bit 0 resets to 1, held as its complement through three spare inverters"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's nets: the staged register's input and its inverter's output, the
# staged value and its inverter's output, the active value and its
# inverter's output, and the tie nets of the two spare groups used.
[[goal]]
figure = "nets_rerouted"
max = 8

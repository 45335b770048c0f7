# Every setting of the engine's sign-off but its files, shared by the
# engine alone and by the engine as the top merges it.
include = "signoff/clu_engine.limits.toml"
design = "designs/clu_engine.json"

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

# POWER GOAL
# Release 1.4's goal at the workload, about 15% under release 1.3's 35.39 mW
# (run record "Power at the workload").
[[goal]]
figure = "power_mw"
max = 30.0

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

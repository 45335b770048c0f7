include = "signoff/clu_top.limits.toml"
design = "design.json"

[vars]
engine = "build/clu_engine/results/ihp-sg13g2/clu_engine/base"
top = "build/clu_top/flow/results/ihp-sg13g2/clu_top/base"

[files]
synth = "build/clu_top/synth/netlist.v"
def = "$top/6_final.def"
gds = "build/fill/clu_top/clu_top_filled.gds"

# The final layout with its fill, over its own area (flow/fill/fill.mk),
# is the hand-off GDS, so the kit's density rules are judged on it.
[decks]
density = true

# PORT BUDGETS
# Scan ports carry a delay in every mode; the specification's 40% applies
# to the period of the mode at hand.
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# POWER GOAL
# Release 1.4's goal at the workload, the four engines included, about 15%
# under release 1.3's 170.29 mW (run record "Power at the workload").
[[goal]]
figure = "power_mw"
max = 145.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clu_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/clu_top/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# The bench's own model behaves as the kit's and can hold one cell stuck,
# which the BIST runs on netlists need.
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "clu_engine"
# The top is laid out against a copy of the engine's abstract with a window
# from each signal pin out through the edge, since the abstract's own
# obstruction covers the pins on every layer (scripts/engine_pin_windows.py).
lef = "build/clu_top/engine/clu_engine.lef"
# The engines in the top carry their own fill but for TopMetal2, which is
# the top's supply mesh; that copy of the engine's GDS is signed off in a run
# of its own (signoff/clu_engine_in_top.toml), which also gives its power.
gds = "build/fill/clu_engine/clu_engine_in_top.gds"
report = "build/signoff/clu_engine_in_top/report.json"
lib = { slow = "$engine/clu_engine_slow.lib", typical = "$engine/clu_engine_typ.lib", fast = "$engine/clu_engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# SUPPLY FEED POINTS
# Five a rail on the TopMetal2 straps, as the floorplan writes them: one over
# each engine's middle and one in the middle of the north strip.
[power]
sources.VDD = [["TopMetal2", 461.28, 1081.34], ["TopMetal2", 1373.76, 1081.34], ["TopMetal2", 2286.24, 1081.34], ["TopMetal2", 3198.72, 1081.34], ["TopMetal2", 1830.00, 2241.34]]
sources.VSS = [["TopMetal2", 461.28, 1061.34], ["TopMetal2", 1373.76, 1061.34], ["TopMetal2", 2286.24, 1061.34], ["TopMetal2", 3198.72, 1061.34], ["TopMetal2", 1830.00, 2261.34]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain enters and leaves an engine; transparent while clk is low, they move the hand-over to the falling edge so that shift hold across the engine's clock tree has half a period"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizers of clk and of tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode set every clk register's clear takes rst_n directly, so that the tester controls it; the tester holds rst_n steady while it clocks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state*", "u_tap.ir_shift*", "u_tap.instruction*", "u_tap.dr_shift*", "u_tap.tdo*"]
reason = "the IEEE 1149.1 test reset of the TAP controller, instruction register and data register alone; it is released with tap_tms high, so the controller stays in Test-Logic-Reset whatever the release timing. Its assertion reaches the MBIST_RUN request only through the controller state: before the falling edge in Update-IR no request is made, since the instruction never became current, and a request once made has no trst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request", "u_bist.run_acknowledge", "u_bist.status_done"]
reason = "the MBIST_RUN request and its acknowledge, and the BIST done flag, each through a two-stage synchronizer; the TAP shows running from its request and reads done only from one tck edge after it has seen the acknowledge of its latest request, at whose edge the clk side cleared done for a new run, and a request made while it waits for an earlier done sends it back to wait for the new acknowledge, so no order in which the synchronizers resolve shows a mix"

[[crossing]]
scheme = "qualified"
from = ["u_bist.status_fail"]
reason = "the fail bits hold while done is high, and the TAP copies them only once the synchronized done flag has risen"

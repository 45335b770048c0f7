include = "signoff/clu_top.limits.toml"
name = "clu_top_filled"
design = "design.json"

[vars]
engine = "build/clu_engine/results/ihp-sg13g2/clu_engine/base"
top = "build/clu_top/flow/results/ihp-sg13g2/clu_top/base"

# The top's final layout with the kit's fill in its top cell, over the
# engines too (flow/fill/fill.mk), checked by DRC with the density rules and
# by LVS. The engines' own layout inside it is unfilled, and is the one that
# their sign-off run passed.
[files]
synth = "build/clu_top/synth/netlist.v"
def = "$top/6_final.def"
gds = "build/fill/clu_top/clu_top_filled.gds"

[decks]
density = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "clu_engine"
lef = "build/clu_top/engine/clu_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine/clu_engine_slow.lib", typical = "$engine/clu_engine_typ.lib", fast = "$engine/clu_engine_fast.lib" }

include = "signoff/clu_engine.limits.toml"
name = "clu_engine_filled"
design = "designs/clu_engine.json"

# The engine's final layout with the kit's fill in its top cell
# (flow/fill/fill.mk), checked by DRC with the density rules and by LVS.
[files]
synth = "build/synth/clu_engine/netlist.v"
def = "build/clu_engine/results/ihp-sg13g2/clu_engine/base/6_final.def"
gds = "build/fill/clu_engine/clu_engine_filled.gds"

[decks]
density = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

include = "signoff/clu_engine.limits.toml"
name = "clu_engine_in_top"
design = "designs/clu_engine.json"

# The engine's filled GDS as the top merges it: its own fill on every layer
# that it uses, without the TopMetal2 fill, since TopMetal2 over the engines
# is the top's supply mesh. Only drc and lvs are run on it, as the top's
# evidence for the engine's layout; density is judged on the whole engine
# (signoff/clu_engine.toml) and on the top.
[files]
synth = "build/synth/clu_engine/netlist.v"
def = "build/clu_engine/results/ihp-sg13g2/clu_engine/base/6_final.def"
gds = "build/fill/clu_engine/clu_engine_in_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

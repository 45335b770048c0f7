include = "signoff/clu_engine_common.toml"
name = "clu_engine_in_top"

# The engine's filled GDS as the top merges it: its own fill on every layer
# that it uses, without the TopMetal2 fill, since TopMetal2 over the engines
# is the top's supply mesh. Its run is the top's evidence for the engine's
# layout and power. Density is judged on the engine alone
# (signoff/clu_engine.toml), whose TopMetal2 needs its own fill, and on the
# top.
[files]
synth = "build/synth/clu_engine/netlist.v"
def = "build/clu_engine/results/ihp-sg13g2/clu_engine/base/6_final.def"
gds = "build/fill/clu_engine/clu_engine_in_top.gds"

include = "signoff/clu_engine_common.toml"

[files]
synth = "build/synth/clu_engine/netlist.v"
def = "build/clu_engine/results/ihp-sg13g2/clu_engine/base/6_final.def"
gds = "build/fill/clu_engine/clu_engine_filled.gds"

# The final layout with its fill (flow/fill/fill.mk) is the hand-off GDS, so
# the kit's density rules are judged on it.
[decks]
density = true


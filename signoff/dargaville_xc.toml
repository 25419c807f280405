include = ["signoff/dargaville_xc.limits.toml", "signoff/dargaville_xc.common.toml"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_1_eco.def"
gds = "build/flow/dargaville_xc.gds"

[[rebuilt]]
committed = "views/frozen/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/frozen/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "views/frozen/*.lib"
built = "build/handoff/*.lib"

include = ["signoff/dargaville_xc.limits.toml", "signoff/dargaville_xc.common.toml"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_1_eco.def"
gds = "build/flow/dargaville_xc.gds"

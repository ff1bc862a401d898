# FUMITORY-MDET sign-off configuration

include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
design = "design.json"

[vars]
build = "build/mdet"
kit = "build/kit"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

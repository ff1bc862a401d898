# FUMITORY-MDET full-rate grade sign-off configuration

include = ["signoff/mdet_e4.limits.toml", "signoff/mdet_common.toml"]
design = "designs/mdet_e4.json"

[vars]
build = "build/mdet_e4"
kit = "build/kit"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

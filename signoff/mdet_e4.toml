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

# SRAM macro
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

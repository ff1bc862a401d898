# FUMITORY-MDET compact derivative sign-off configuration

include = ["signoff/mdet_m4.limits.toml", "signoff/mdet_common.toml"]
design = "designs/mdet_m4.json"

[vars]
build = "build/mdet_m4"
kit = "build/kit"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# SRAM macro
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

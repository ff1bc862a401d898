# FUMITORY-MDET sign-off configuration of the metal-only ECO

include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
design = "$eco/design.json"

[vars]
build = "build/mdet"
eco = "build/eco/mdet"
kit = "build/kit"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Cells, fill, pins, outline and masks as routed
# The change is wired on met1 to met4 with their vias. li1 is held as
# well, because the cells' pins are drawn on it, but each new via on a
# cell pin brings its own li1 pad, which this comparison counts as a change
# even where it lies inside the pin (see the open items). The merged li1
# and licon masks are compared with the start's by the change's own mask
# check. The power layers above are held.
[frozen]
start = "$build/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["li1", "met5", "via4"]
reason = "the interrupt fix is wired into spare cells that the routed layout already holds"

# SRAM macro
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

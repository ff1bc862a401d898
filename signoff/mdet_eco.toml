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

# Cells, fill, pins and outline as routed
# The change is wired on met1 to met4 with their vias. The router writes a
# li1 pad under each new via on a cell pin, inside the pin's own li1 shape,
# so li1 is left out here and its merged mask is compared with the start's
# by the change's own mask check. The power layers above are held.
[frozen]
start = "$build/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "the interrupt fix is wired into spare cells that the routed layout already holds"

# IHP reference synthesis

# The same steps as the sky130 synthesis, on the IHP views and wrappers. The netlist is the
# reference for the LLR comparison and is not laid out.
source tools/synth.tcl

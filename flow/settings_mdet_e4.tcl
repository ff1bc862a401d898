# Layout settings of the full-rate grade

# Floorplan
# The grade is a drop-in for the released block, so it keeps that core.
set CORE_SIZE {2491.36 1245.76}

# Clock gates
# Groups of one or two registers join a neighbouring group of the same
# gate, which saves leaf gates and their clock power.
set GATE_MERGE_SIZE 2
set GATE_MERGE_SPAN_UM 100.0

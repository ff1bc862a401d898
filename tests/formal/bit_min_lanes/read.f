--threads 1
--top bit_min_lanes
--no-implicit-memories
--blackboxed-module mdet_det_track
--blackboxed-module mdet_qr
bit_min_lanes.sv
mdet_detector.sv
mdet_det_track.sv
mdet_qr.sv
mdet_clock_gate.sv
mdet_det_issue.sv
mdet_det_candidate.sv
mdet_cand_eval.sv
mdet_det_mult.sv
mdet_bit_min.sv

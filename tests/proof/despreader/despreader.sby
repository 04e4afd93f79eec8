# ==============================================================================
# despreader.sby  Proof jobs of the despreader against its changed copy
# ==============================================================================

[tasks]
proof
pace_15
sum_read

[options]
mode prove
proof: depth 4
pace_15: depth 80
sum_read: depth 80

[engines]
smtbmc yices

[script]
proof: read_slang ceq_pkg.sv ceq_lane_despreader.sv candidate.sv ceq_despreader_pace.sv --top ceq_despreader_pace
pace_15: read_slang ceq_pkg.sv ceq_lane_despreader.sv candidate.sv ceq_despreader_pace.sv --top ceq_despreader_pace -G CHIP_CYCLES=15 -G INVARIANTS=0
sum_read: read_slang ceq_pkg.sv ceq_lane_despreader.sv candidate.sv ceq_despreader_pace.sv --top ceq_despreader_pace -G INVARIANTS=0
prep -top ceq_despreader_pace
setundef -zero -init

[files]
ceq_pkg.sv
ceq_lane_despreader.sv
candidate.sv
ceq_despreader_pace.sv

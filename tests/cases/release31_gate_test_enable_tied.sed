# Bad input for the gate proof of release 3.1: in a copy of the gated
# netlist, trace macro 0's gate has its test enable tied to a constant 1 and
# lane 3's odd bank gate to a new tie-high cell, so that both macros are
# clocked on every edge. The enables are untouched, and the structure check
# must fail on these two macros.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_trace\/u_trace0\/u_clock_gate\/u_icg /,/;$/s/\.SE([^)]*)/.SE(1'b1)/
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane3\/u_bank_odd\/u_clock_gate\/u_icg /,/;$/{
s/^ ICG/ wire release31_test_enable_high;\n TIEHIx1_ASAP7_75t_R release31_test_enable_tie (.H(release31_test_enable_high));\n ICG/
s/\.SE([^)]*)/.SE(release31_test_enable_high)/
}

# Bad input for the gate proof of revision D: in a copy of the netlist, the
# gate of lane 3's even parity macro has its test enable tied to a constant 1
# and that of lane 3's odd parity macro to a new tie-high cell, so that both
# macros are clocked on every edge. The enables are untouched, and the
# structure check must fail on these two macros.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane3\/u_parity_even\/u_clock_gate\/u_icg /,/;$/s/\.SE([^)]*)/.SE(1'b1)/
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane3\/u_parity_odd\/u_clock_gate\/u_icg /,/;$/{
s/^ ICG/ wire release40_test_enable_high;\n TIEHIx1_ASAP7_75t_R release40_test_enable_tie (.H(release40_test_enable_high));\n ICG/
s/\.SE([^)]*)/.SE(release40_test_enable_high)/
}

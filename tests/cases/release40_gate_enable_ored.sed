# Bad input for the gate proof of revision D: in a copy of the netlist, the
# gate of lane 1's even parity macro takes its enable from a new OR2 of its
# own ce and that of lane 0's even parity macro, so that it is also clocked
# on lane 0's accesses. ce_in high still holds ENA high, and the proof of
# equality must fail on u_lane1/u_parity_even alone.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane0\/u_parity_even\/u_clock_gate\/u_icg .*\.ENA(/{
h
s/^.*\.ENA(\([^)]*\)).*$/\1/
x
}
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane1\/u_parity_even\/u_clock_gate\/u_icg .*\.ENA(/{
G
s/^\(.*\.ENA(\)\([^)]*\)\(.*\)\n\(.*\)$/ wire release40_ored_enable;\n OR2x2_ASAP7_75t_R release40_enable_or (.A(\2),\n    .B(\4),\n    .Y(release40_ored_enable));\n\1release40_ored_enable\3/
}

# Bad input for the gate proof of release 3.1: in a copy of the gated
# netlist, lane 1's even bank gate takes its enable from a new OR2 of its own
# ce and lane 0's even bank ce, so that the bank is also clocked on lane 0's
# accesses. ce_in high still holds ENA high, and the proof of equality must
# fail on u_lane1/u_bank_even alone.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane0\/u_bank_even\/u_clock_gate\/u_icg .*\.ENA(/{
h
s/^.*\.ENA(\([^)]*\)).*$/\1/
x
}
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane1\/u_bank_even\/u_clock_gate\/u_icg .*\.ENA(/{
G
s/^\(.*\.ENA(\)\([^)]*\)\(.*\)\n\(.*\)$/ wire release31_ored_enable;\n OR2x2_ASAP7_75t_R release31_enable_or (.A(\2),\n    .B(\4),\n    .Y(release31_ored_enable));\n\1release31_ored_enable\3/
}

# Bad input for the gate proof of revision D: in a copy of the netlist, the
# gate of lane 2's odd parity macro takes the even parity macro's enable, so
# that a write of the odd bank alone gets no edge at its parity macro, which
# the proof must fail on for u_lane2/u_parity_odd alone.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane2\/u_parity_even\/u_clock_gate\/u_icg .*\.ENA(/{
h
s/^.*\.ENA(\([^)]*\)).*$/\1/
x
}
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane2\/u_parity_odd\/u_clock_gate\/u_icg .*\.ENA(/{
G
s/\.ENA([^)]*)\(.*\)\n\(.*\)$/.ENA(\2)\1/
}

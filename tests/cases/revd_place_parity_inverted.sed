# Bad input for the proof of revision D's placed netlist against release
# 4.0's RTL: in a copy of the placed netlist, a new inverter sits in front of
# the D pin of PARITY_ERRORS bit 0, a register that only release 4.0 has,
# which the proof must fail on.
/^ [A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_regs\/parity_errors\[0\]\$/,/;$/{
/^ [A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_regs/s/^/ wire revd_place_inverted_d;\n/
/\.D(/{
h
s/^.*\.D(\([^)]*\)).*$/\1/
x
s/\.D([^)]*)/.D(revd_place_inverted_d)/
}
/;$/{
G
s/\n\([^\n]*\)$/\n INVx1_ASAP7_75t_R revd_place_inverter (.A(\1),\n    .Y(revd_place_inverted_d));/
}
}

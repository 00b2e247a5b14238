# Bad input for the proof of revision D against release 3.1: in a copy of
# revision D's netlist, a new inverter sits in front of the D pin of the
# loader's dropped-anchor count bit 0, a register that both netlists have,
# which the proof must fail on.
/^ [A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_loader\/drop_inc\[0\]\$/,/;$/{
/^ [A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_loader/s/^/ wire release40_inverted_d;\n/
/\.D(/{
h
s/^.*\.D(\([^)]*\)).*$/\1/
x
s/\.D([^)]*)/.D(release40_inverted_d)/
}
/;$/{
G
s/\n\([^\n]*\)$/\n INVx1_ASAP7_75t_R release40_inverter (.A(\1),\n    .Y(release40_inverted_d));/
}
}

# Bad input for the gate proof of release 3.1: in a copy of the gated
# netlist, trace macro 1's gate takes trace macro 0's enable, so that a read
# of trace macro 1 alone gets no clock edge, which the proof must fail on for
# u_trace/u_trace1 alone.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_trace\/u_trace0\/u_clock_gate\/u_icg .*\.ENA(/{
h
s/^.*\.ENA(\([^)]*\)).*$/\1/
x
}
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_trace\/u_trace1\/u_clock_gate\/u_icg .*\.ENA(/{
G
s/\.ENA([^)]*)\(.*\)\n\(.*\)$/.ENA(\2)\1/
}

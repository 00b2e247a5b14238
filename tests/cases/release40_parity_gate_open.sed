# Bad input for release 4.0's probe bench: in a copy of the bank parity
# wrapper the gate's enable is tied high, as a mutant that keeps the gate
# open would leave it, so every parity macro's clock rises on every edge
# while the port bench sees nothing. The probe bench must name each of the
# eight parity macros and none of the other fourteen.
/u_clock_gate (/,/);/ s/\.enable    (ce),/.enable    (1'b1),/

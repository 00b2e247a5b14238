# Bad input for the proof of release 3.1 against release 3.0: a copy of the
# left-out list that names lane 0's even bank gate by a name that no netlist
# has, which the preparation of the gated netlist must fail on.
s|^\(u_lane0/u_bank_even/u_ram/clk\) u_lane0/u_bank_even/u_clock_gate/u_icg$|\1 u_lane0/u_bank_even/u_gate/u_icg|

# Bad input for the proof of revision D against release 3.1: a copy of the
# left-out list that names lane 0's used-halfword mask by a name that no
# netlist has, which the preparation of the copies must fail on.
s|^register candidate u_lane0/used_q\[31:0\]$|register candidate u_lane0/used_mask[31:0]|

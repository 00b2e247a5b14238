# Bad input for scripts/check_floorplan.py on revision D: moves the pin of
# lite_araddr[2] along the south edge of a placed DEF, turns lane 3's even
# parity macro so that its pins face its twin, and moves lane 0's odd parity
# macro south into the channel, which the check must fail on all three.
/^    - lite_araddr\[2\] + NET/,/+ FIXED/ s/+ FIXED ( [0-9]* /+ FIXED ( 1042 /
/^ *- u_lane3\\\/u_parity_even\\\/u_ram fakeram7_64x21 / s/) N ;/) FN ;/
/^ *- u_lane0\\\/u_parity_odd\\\/u_ram fakeram7_64x21 / s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 40000 )/

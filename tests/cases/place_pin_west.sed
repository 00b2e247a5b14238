# Bad input for scripts/check_floorplan.py: moves the pin of ops_tdata[0] from
# the east edge to the west edge of a placed DEF, which the check must fail.
/^    - ops_tdata\[0\] + NET/,/+ FIXED/ s/+ FIXED ( [0-9]* /+ FIXED ( 42 /

# Bad input for scripts/check_revb_pins.py --revision c: moves the pin of
# target_tdata[0] along the north edge of revision C's DEF, which the check
# must fail.
/^    - target_tdata\[0\] + NET/,/+ FIXED/ s/+ FIXED ( [0-9]* /+ FIXED ( 42 /

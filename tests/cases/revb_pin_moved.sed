# Bad input for scripts/check_revb_pins.py: moves the pin of target_tdata[0]
# along the north edge of revision B's DEF, which the check must fail.
/^    - target_tdata\[0\] + NET/,/+ FIXED/ s/+ FIXED ( [0-9]* /+ FIXED ( 42 /

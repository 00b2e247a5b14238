# Bad input for scripts/check_floorplan.py on revision C: moves the pin of
# lite_araddr[2] along the south edge of a placed DEF and drops one spare
# inverter, which the check must fail on both.
/^    - lite_araddr\[2\] + NET/,/+ FIXED/ s/+ FIXED ( [0-9]* /+ FIXED ( 1042 /
/^ *- spare_00_invx2_0 INVx2_ASAP7_75t_R /d

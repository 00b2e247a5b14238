# Bad input for scripts/check_straps.py on revision D: takes two of the three
# VSS straps of its own grid off lane 2's odd parity macro in a floorplan DEF,
# which leaves that macro one VSS strap, so the check must fail on it alone.
/^ *NEW M5 120 + SHAPE STRIPE ( 57732 113760 ) ( 57732 124608 )$/d
/^ *NEW M5 120 + SHAPE STRIPE ( 59892 113760 ) ( 59892 124608 )$/d

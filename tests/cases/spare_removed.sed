# Drops one spare inverter from a placed DEF
/^ *- spare_00_invx2_0 INVx2_ASAP7_75t_R /d

# DENC revision C, release 3.0: power while idle with CTRL.enable set
include = "signoff/denc_900_revc.toml"
name = "denc_900_revc_idle"

# Revision C runs release 2.1's workload bench, so its idle window is
# revision A 2.1's: the workload ends its third job at clk edge 15526 and
# then waits 40 cycles with CTRL.enable set and no base offered. The window
# is edges 15531 to 15566 of that wait, clk edge N rising at
# (N - 0.5) x 1.112 ns, since the bench's 1 ps resolution rounds each half
# of the 1.111 ns period to 0.556 ns. Only this configuration's power check
# is run: make idle-power-revc.
[power]
workload = "test=workload"
from_ns = 17269.916
to_ns = 17308.836

# DENC revision C, release 3.1: power while idle with CTRL.enable set
include = "signoff/denc_900_revc_lp.toml"
name = "denc_900_revc_lp_idle"

# Release 3.1 runs release 2.1's workload bench and function, so its idle
# window is release 3.0's: edges 15531 to 15566 of the wait after the third
# job, with no base offered. Only this configuration's power check is run:
# make idle-power-revc-lp.
[power]
workload = "test=workload"
from_ns = 17269.916
to_ns = 17308.836

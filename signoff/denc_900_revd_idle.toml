# DENC revision D, release 4.0: power while idle with CTRL.enable set
include = "signoff/denc_900_revd.toml"
name = "denc_900_revd_idle"

# Release 4.0's workload test runs release 2.1's jobs with the same timing, so
# its idle window is release 3.0's: edges 15531 to 15566 of the wait after
# the third job, with no base offered. Only this configuration's power check
# is run: make idle-power-revd.
[power]
workload = "test=workload"
from_ns = 17269.916
to_ns = 17308.836

# Bad input for scripts/power_breakdown.py: drops the ce_in activity of the
# bank u_lane2/u_bank_odd/u_ram from a power run's activity, which the script
# must fail.
/^set "::so::activity(u_lane2\.u_bank_odd\.u_ram\.ce_in)"/d

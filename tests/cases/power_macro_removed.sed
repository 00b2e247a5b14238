# Bad input for scripts/power_breakdown.py: drops the trace macro
# u_trace/u_trace1/u_ram from a power run's instance power, so that the macro
# power no longer sums to sign-off's, which the script must fail.
/^u_trace\/u_trace1\/u_ram\t/d

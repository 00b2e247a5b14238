# Bad input for scripts/clock_tree_check: takes the clock pin of the trace
# macro u_trace/u_trace1/u_ram off its net in a placed or routed DEF, so that
# one macro gets no clock, which the check must fail.
s/ ( u_trace\\\/u_trace1\\\/u_ram clk )//

# Bad input for scripts/xcheck --macro-gates: the clock gate of index macro 2
# takes its enable from a new register that toggles on every edge and has no
# reset, so that the enable and the macro's clock stay unknown after reset,
# which the check must fail, naming that macro.
/^ *ICG[A-Za-z0-9_]* \\u_lookup\/u_index2\/u_clock_gate\/u_icg /{
i\
 DFFHQNx1_ASAP7_75t_R stale_enable_reg (.CLK(clk), .D(stale_enable), .QN(stale_enable));
s/\.ENA([^)]*)/.ENA(stale_enable)/
}

# Bad input for scripts/xcheck --macro-gates on revision D: the clock gate of
# lane 1's odd parity macro takes its enable from a new register that toggles
# on every edge and has no reset, so that the enable and the macro's clock
# stay unknown after reset, which the check must fail, naming that macro.
/^ *ICG[A-Za-z0-9_]* \\u_lane1\/u_parity_odd\/u_clock_gate\/u_icg /{
i\
 DFFHQNx1_ASAP7_75t_R stale_enable_reg (.CLK(clk), .D(stale_enable), .QN(stale_enable));
s/\.ENA([^)]*)/.ENA(stale_enable)/
}

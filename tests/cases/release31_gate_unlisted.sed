# Bad input for the proof of release 3.1 against release 3.0: a copy of the
# left-out list without trace macro 1's line, so that its gate and clock pin
# differ from release 3.0 unlisted, which the proof must fail on.
/^u_trace\/u_trace1\/u_ram\/clk /d

# Bad input for the ECO stage's timing guard: the core clock cut from 1.25
# to 1.1 ns, which the routed layout misses by about 50 ps.
s/^create_clock -name clk -period 1250 -waveform {0 625}/create_clock -name clk -period 1100 -waveform {0 550}/

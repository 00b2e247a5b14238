# DENC revision D (release 4.0): release 3.1's function with parity on every
# macro word, in 22 macros and a new outline. Every target of release 3.1
# holds; the die and the workload's power are set for the new macros.
kind = "block"
kit = "asap7"
# A ceiling, not the plan: the plan is about 54,000 placed cells, and synthesis
# settings alone move the count by half, so the setting is twice the plan.
cells = 108000

[limits]
ir_drop_pct = 3             # per rail, with the macro powers below

[routing]
top_layer = "M7"            # signal routing on M1 to M7

# The specification's 3 mW and 1 mW per macro are at 800 MHz; at 900 MHz
# they scale with the clock, 9/8 of each. The index macro of 34 bits is taken
# at 34/32 of the 256x32 (1.0625 mW), and the parity macro of 21 bits at
# 21/256 of the 64x256, whose depth it shares (0.246 mW); both times 9/8 and
# rounded up.
[power]
macro_mw.fakeram7_64x256 = 3.375
macro_mw.fakeram7_256x32 = 1.125
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeram7_64x21 = 0.28

# Clocks, by mode. The first entry that matches binds.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111           # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.222           # 450 MHz, half of clk, same source
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0            # scan shift at 100 MHz
uncertainty_ns = [0.01, 0.04]

# Port budgets in functional mode, by interface. The neighbours' budgets are
# times, and stay as they are at 800 MHz.
[[timing.port]]
name = "base_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "target_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ops_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lite_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets in scan shift: 40% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: the workload run prints FIGURE job_cycles N
[[goal]]
figure = "bench_job_cycles"
max = 5500

# Outline: revision C's starting utilization (56.5%) with the 22 macros
# (15,145 um2) and the parity logic gives a die of about 38,400 um2 at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 38600

# Power on the workload run at the power check's corner, macro powers above
# included: release 3.1's ceiling of 65.0 mW, plus 2.54 mW of stated power for
# the eight parity macros and the four wider index macros, about 0.9 mW of the
# parity macros' clock energy at the banks' duty and about 0.5 mW for the
# checks (estimate about 65.5 mW).
[[goal]]
figure = "power_mw"
max = 69.0

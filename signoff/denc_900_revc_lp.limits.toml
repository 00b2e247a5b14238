# DENC revision C with its power recovered (release 3.1): the specification's
# targets of revision C, and a ceiling on the workload's power. Every target of
# release 3.0 holds.
kind = "block"
kit = "asap7"
# A ceiling, not the plan: the plan is about 50,000 placed cells, and synthesis
# settings alone move the count by half, so the setting is twice the plan.
cells = 100000

[limits]
ir_drop_pct = 3             # per rail, with the macro powers below

[routing]
top_layer = "M7"            # signal routing on M1 to M7

# The specification's 3 mW and 1 mW per macro are at 800 MHz; at 900 MHz
# they scale with the clock, 9/8 of each.
[power]
macro_mw.fakeram7_64x256 = 3.375
macro_mw.fakeram7_256x32 = 1.125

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

# Outline: about a quarter smaller than revision A (50,041.5 um2), a starting
# utilization of about 57% with the 900 MHz grade's synthesized cells.
[[goal]]
figure = "die_area_um2"
max = 36500

# Power on the workload run at the power check's corner, macro powers above
# included: release 3.0 read 81.806 mW with every macro clocked on every edge.
# With each macro clocked only when accessed the estimate is about 61 mW; the
# rest is margin for the gates' own power and the estimate's error.
[[goal]]
figure = "power_mw"
max = 65.0

# DENC 900 MHz grade: synthesis margin, in ps
#
# Read by synthesis alone, after the grade's functional constraints. Revision
# B keeps revision A's netlist and cannot restructure it, and in the 800 MHz
# grade it trailed revision A by 15 to 24 ps of setup after placement; the
# wires to and from the macros, which synthesis only estimates, take more.
# Synthesis therefore builds every clk and lite_clk path for 180 ps more
# setup uncertainty than the 40 ps of the constraints, a clk period of 891 ps.
# Trial syntheses at 0, 60, 120, 180 and 240 ps more all met their estimate,
# with 39,061 to 39,469 cells and within 0.2% of one area; 180 ps gave the
# fewest cells (the specification's 900 MHz section gives the figures).
set_clock_uncertainty -setup 220 [all_clocks]

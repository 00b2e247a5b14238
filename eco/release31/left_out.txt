# Points left out of the register-by-register proof of release 3.1 against
# release 3.0: each macro's clock pin and the clock gate that drives it in
# release 3.1, one macro a line
u_lane0/u_bank_even/u_ram/clk u_lane0/u_bank_even/u_clock_gate/u_icg
u_lane0/u_bank_odd/u_ram/clk u_lane0/u_bank_odd/u_clock_gate/u_icg
u_lane1/u_bank_even/u_ram/clk u_lane1/u_bank_even/u_clock_gate/u_icg
u_lane1/u_bank_odd/u_ram/clk u_lane1/u_bank_odd/u_clock_gate/u_icg
u_lane2/u_bank_even/u_ram/clk u_lane2/u_bank_even/u_clock_gate/u_icg
u_lane2/u_bank_odd/u_ram/clk u_lane2/u_bank_odd/u_clock_gate/u_icg
u_lane3/u_bank_even/u_ram/clk u_lane3/u_bank_even/u_clock_gate/u_icg
u_lane3/u_bank_odd/u_ram/clk u_lane3/u_bank_odd/u_clock_gate/u_icg
u_lookup/u_index0/u_ram/clk u_lookup/u_index0/u_clock_gate/u_icg
u_lookup/u_index1/u_ram/clk u_lookup/u_index1/u_clock_gate/u_icg
u_lookup/u_index2/u_ram/clk u_lookup/u_index2/u_clock_gate/u_icg
u_lookup/u_index3/u_ram/clk u_lookup/u_index3/u_clock_gate/u_icg
u_trace/u_trace0/u_ram/clk u_trace/u_trace0/u_clock_gate/u_icg
u_trace/u_trace1/u_ram/clk u_trace/u_trace1/u_clock_gate/u_icg

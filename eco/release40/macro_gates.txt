# Macro clock pins of revision D and the clock gate that drives each, one macro
# a line: the points of the gate proof, which finds each gate from its
# macro's clock net and checks every macro of the netlist against this list
u_lane0/u_bank_even/u_ram/clk u_lane0/u_bank_even/u_clock_gate/u_icg
u_lane0/u_bank_odd/u_ram/clk u_lane0/u_bank_odd/u_clock_gate/u_icg
u_lane0/u_parity_even/u_ram/clk u_lane0/u_parity_even/u_clock_gate/u_icg
u_lane0/u_parity_odd/u_ram/clk u_lane0/u_parity_odd/u_clock_gate/u_icg
u_lane1/u_bank_even/u_ram/clk u_lane1/u_bank_even/u_clock_gate/u_icg
u_lane1/u_bank_odd/u_ram/clk u_lane1/u_bank_odd/u_clock_gate/u_icg
u_lane1/u_parity_even/u_ram/clk u_lane1/u_parity_even/u_clock_gate/u_icg
u_lane1/u_parity_odd/u_ram/clk u_lane1/u_parity_odd/u_clock_gate/u_icg
u_lane2/u_bank_even/u_ram/clk u_lane2/u_bank_even/u_clock_gate/u_icg
u_lane2/u_bank_odd/u_ram/clk u_lane2/u_bank_odd/u_clock_gate/u_icg
u_lane2/u_parity_even/u_ram/clk u_lane2/u_parity_even/u_clock_gate/u_icg
u_lane2/u_parity_odd/u_ram/clk u_lane2/u_parity_odd/u_clock_gate/u_icg
u_lane3/u_bank_even/u_ram/clk u_lane3/u_bank_even/u_clock_gate/u_icg
u_lane3/u_bank_odd/u_ram/clk u_lane3/u_bank_odd/u_clock_gate/u_icg
u_lane3/u_parity_even/u_ram/clk u_lane3/u_parity_even/u_clock_gate/u_icg
u_lane3/u_parity_odd/u_ram/clk u_lane3/u_parity_odd/u_clock_gate/u_icg
u_lookup/u_index0/u_ram/clk u_lookup/u_index0/u_clock_gate/u_icg
u_lookup/u_index1/u_ram/clk u_lookup/u_index1/u_clock_gate/u_icg
u_lookup/u_index2/u_ram/clk u_lookup/u_index2/u_clock_gate/u_icg
u_lookup/u_index3/u_ram/clk u_lookup/u_index3/u_clock_gate/u_icg
u_trace/u_trace0/u_ram/clk u_trace/u_trace0/u_clock_gate/u_icg
u_trace/u_trace1/u_ram/clk u_trace/u_trace1/u_clock_gate/u_icg

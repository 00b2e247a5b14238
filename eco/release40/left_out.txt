# Points left out of the register-by-register proof of revision D against
# release 3.1, with the registers of held.txt at 0 and the names of
# register_map.txt. A left-out register is removed from the copies and its
# output becomes a free input, the same input in both copies where both
# netlists have it. A left-out macro input pin reads 0 in both copies, and a
# left-out macro output bit is a free input. Each listed gate is replaced by a
# connection from its clock input to its output, so its macro's clock pin is
# compared as an open gate drives it. Spare flip-flops, which drive nothing,
# are dropped from both copies. Every other register, gate, macro pin and
# port is paired by name and compared.
#
#   register both|candidate NAME   a register, bits as [n] or [high:low]
#   macro MACRO GATE               a macro of revision D alone, and its gate
#   narrow MACRO MASTER BITS       the top bits of a wider macro's data pins,
#                                  the rest read as release 3.1's master
#   pin both|candidate MACRO/PIN   a macro input pin, or some of its bits
#   gate MACRO/clk GATE            a macro gate that both netlists have
#   open GATE                      a unit clock gate, replaced in both copies

# Used-halfword masks of the lanes, free in revision D: they meet the bank
# checks alone, which are held at 0
register candidate u_lane0/used_q[31:0]
register candidate u_lane1/used_q[31:0]
register candidate u_lane2/used_q[31:0]
register candidate u_lane3/used_q[31:0]

# Parity count, counter and status, the injection register and its byte and
# W1C path in the register block, new in revision D. They reach release
# 3.1's registers only through the read data, the held injection copy and
# the register block's gate enables, all left out or held here
register candidate u_regs/parity_count[3:0]
register candidate u_regs/parity_errors[31:0]
register candidate u_regs/parity_status[2:0]
register candidate u_regs/parity_inject[13:0]
register candidate u_regs/w_high_byte[7:0]
register candidate u_regs/w_high_strobe
register candidate u_regs/parity_w1c_command[2:0]
register candidate u_regs/parity_w1c_seen[2:0]

# Trace position bits 8 to 0 in the parse: release 3.1's trace unit did not
# read them, so its synthesis dropped them, and revision D reads them only
# for the injection mark, which is held at 0
register candidate u_parse/tr_pos[8:0]
register candidate u_parse/transport_pos[8:0]

# Index bits 33 and 32: the loader's copy of the parity bit of slot 0 as
# read, and the parity bits of its write register
register candidate u_loader/s5_word[16]
register candidate u_loader/s5_word[34]
register candidate u_loader/s5_word[52]
register candidate u_loader/s5_word[70]
register candidate u_loader/idx_wdata[33:32]
register candidate u_loader/idx_wdata[67:66]
register candidate u_loader/idx_wdata[101:100]
register candidate u_loader/idx_wdata[135:134]

# Read data and error flags of the register block, which differ at CONFIG
# and at the new addresses and are covered by the bench
register both u_regs/r_data[31:0]
register both u_regs/r_error
register both u_regs/b_error

# Walk-back and forward registers of the emitter. With the trace macros' read
# data free, the walk's new end test (a step of 0 or past the boundary) parts
# the two emitters, so these registers and the trace address pins are left
# out and stay covered by the proof of revision D's netlist against its RTL
register both u_emitter/state[2:0]
register both u_emitter/boundary[8:0]
register both u_emitter/read_addr[7:0]
register both u_emitter/pending_valid
register both u_emitter/pending_low[8:0]
register both u_emitter/pending_high[8:0]
register both u_emitter/mark[255:0]
register both u_emitter/next_addr[7:0]
register both u_emitter/run_active
register both u_emitter/run_last[7:0]
register both u_emitter/landing
register both u_emitter/landing_addr[7:0]

# Parity macros and their gates
macro u_lane0/u_parity_even/u_ram u_lane0/u_parity_even/u_clock_gate/u_icg
macro u_lane0/u_parity_odd/u_ram u_lane0/u_parity_odd/u_clock_gate/u_icg
macro u_lane1/u_parity_even/u_ram u_lane1/u_parity_even/u_clock_gate/u_icg
macro u_lane1/u_parity_odd/u_ram u_lane1/u_parity_odd/u_clock_gate/u_icg
macro u_lane2/u_parity_even/u_ram u_lane2/u_parity_even/u_clock_gate/u_icg
macro u_lane2/u_parity_odd/u_ram u_lane2/u_parity_odd/u_clock_gate/u_icg
macro u_lane3/u_parity_even/u_ram u_lane3/u_parity_even/u_clock_gate/u_icg
macro u_lane3/u_parity_odd/u_ram u_lane3/u_parity_odd/u_clock_gate/u_icg

# Index bits 33 and 32 at the index macros
narrow u_lookup/u_index0/u_ram fakeram7_256x32 33:32
narrow u_lookup/u_index1/u_ram fakeram7_256x32 33:32
narrow u_lookup/u_index2/u_ram fakeram7_256x32 33:32
narrow u_lookup/u_index3/u_ram fakeram7_256x32 33:32

# Trace write bit 30, the entry's parity, and the trace address pins
pin both u_trace/u_trace0/u_ram/wd_in[30]
pin both u_trace/u_trace0/u_ram/addr_in
pin both u_trace/u_trace1/u_ram/wd_in[30]
pin both u_trace/u_trace1/u_ram/addr_in

# The 14 macro gates that both netlists have
gate u_lane0/u_bank_even/u_ram/clk u_lane0/u_bank_even/u_clock_gate/u_icg
gate u_lane0/u_bank_odd/u_ram/clk u_lane0/u_bank_odd/u_clock_gate/u_icg
gate u_lane1/u_bank_even/u_ram/clk u_lane1/u_bank_even/u_clock_gate/u_icg
gate u_lane1/u_bank_odd/u_ram/clk u_lane1/u_bank_odd/u_clock_gate/u_icg
gate u_lane2/u_bank_even/u_ram/clk u_lane2/u_bank_even/u_clock_gate/u_icg
gate u_lane2/u_bank_odd/u_ram/clk u_lane2/u_bank_odd/u_clock_gate/u_icg
gate u_lane3/u_bank_even/u_ram/clk u_lane3/u_bank_even/u_clock_gate/u_icg
gate u_lane3/u_bank_odd/u_ram/clk u_lane3/u_bank_odd/u_clock_gate/u_icg
gate u_lookup/u_index0/u_ram/clk u_lookup/u_index0/u_clock_gate/u_icg
gate u_lookup/u_index1/u_ram/clk u_lookup/u_index1/u_clock_gate/u_icg
gate u_lookup/u_index2/u_ram/clk u_lookup/u_index2/u_clock_gate/u_icg
gate u_lookup/u_index3/u_ram/clk u_lookup/u_index3/u_clock_gate/u_icg
gate u_trace/u_trace0/u_ram/clk u_trace/u_trace0/u_clock_gate/u_icg
gate u_trace/u_trace1/u_ram/clk u_trace/u_trace1/u_clock_gate/u_icg

# Unit clock gates whose enables gain revision D's terms: the trace unit's
# opens at load_done to copy the injection setting, and the register block's
# two open for the parity count and the PARITY_STATUS W1C. Both copies
# replace them by connections, so the registers behind them are compared on
# every edge, and only these three enables are not compared.
open u_trace/u_clock_gate/u_icg
open u_regs/u_core_clock_gate/u_icg
open u_regs/u_lite_clock_gate/u_icg

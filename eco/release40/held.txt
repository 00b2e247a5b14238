# Registers of revision D held at 0 in the proof against release 3.1: every
# check result and failure count, the poison flag and bits, and the injection
# copies and marks. Each is removed from a copy of revision D's netlist and its
# output tied to the value of a register at 0, so that no check fails, nothing
# is injected and bit 62 of ops_tdata, still compared, reads 0 as in release 3.1.

# Index checks in the loader, read and forwarded, and its count
hold u_loader/s5_fail[7:0]
hold u_loader/written_fail[7:0]
hold u_loader/fail_inc[3:0]

# Index checks in the lookup and its count
hold u_lookup/s5_fail[7:0]
hold u_lookup/fail_inc[3:0]

# Bank checks
hold u_lane0/res_fail
hold u_lane1/res_fail
hold u_lane2/res_fail
hold u_lane3/res_fail

# Trace checks, poison flag and the poison bits of the queue and output register
hold u_emitter/fail_inc
hold u_emitter/poison
hold u_emitter/queue0[36]
hold u_emitter/queue1[36]
hold u_emitter/out_op[36]

# Injection copies and marks
hold u_loader/first_inject[13:0]
hold u_loader/job_inject[13:0]
hold u_trace/inject_copy[9:0]
hold u_trace/buffer_entry[15:0][23]

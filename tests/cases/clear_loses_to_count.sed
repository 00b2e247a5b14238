# A clear that loses to a count in the same cycle
s/if (core_reset || clear_pulse) begin/if (core_reset || clear_pulse \& ~(job_sent | copy_sent | literal_sent)) begin/

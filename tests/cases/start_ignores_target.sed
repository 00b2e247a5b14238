# The start condition that leaves out target_framing, so the job after a
# target framing error starts at once
s/assign start_enable = enable & ~base_framing & ~target_framing;/assign start_enable = enable \& ~base_framing;/

# The start condition that holds only while both framing bits are set, so
# the W1C of one bit releases a job that a two-bit error holds
s/assign start_enable = enable & ~base_framing & ~target_framing;/assign start_enable = enable \& ~(base_framing \& target_framing);/

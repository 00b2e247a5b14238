# The W1C field taken from STATUS bits 1 and 0, so a W1C of base_framing
# clears target_framing and a W1C of target_framing clears nothing
s/w1c_command   <= {2{write_byte & (aw_word == STATUS)}} & w_byte\[2:1\];/w1c_command   <= {2{write_byte \& (aw_word == STATUS)}} \& w_byte[1:0];/

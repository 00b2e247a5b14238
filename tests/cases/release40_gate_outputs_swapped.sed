# Bad input for the gate proof of revision D: in a copy of the netlist, the
# gates of lane 0's odd parity macro and lane 1's even bank have their
# outputs swapped, so that each drives the other's macro. Each gate still
# takes the enable of the macro that its name gives, and the proof of
# equality must fail on both macros. Lane 0's gate comes first in the file,
# and the lines up to lane 1's gate output are read in one piece.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane0\/u_parity_odd\/u_clock_gate\/u_icg /{
:gather
N
/\\u_lane1\/u_bank_even\/u_clock_gate\/u_icg [^;]*\.GCLK(/!b gather
s/^\([^;]*\.GCLK(\)\([^)]*\)\(.*\\u_lane1\/u_bank_even\/u_clock_gate\/u_icg [^;]*\.GCLK(\)\([^)]*\)/\1\4\3\2/
}

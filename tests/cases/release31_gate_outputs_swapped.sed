# Bad input for the gate proof of release 3.1: in a copy of the gated
# netlist, the gates of lane 1's odd bank and lane 2's even bank have their
# outputs swapped, so that each drives the other's macro. Each gate still
# takes the enable of the macro that its name gives, and the proof of
# equality must fail on both macros. Lane 1's gate comes first in the file,
# and the lines up to lane 2's gate output are read in one piece.
/^ ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_lane1\/u_bank_odd\/u_clock_gate\/u_icg /{
:gather
N
/\\u_lane2\/u_bank_even\/u_clock_gate\/u_icg [^;]*\.GCLK(/!b gather
s/^\([^;]*\.GCLK(\)\([^)]*\)\(.*\\u_lane2\/u_bank_even\/u_clock_gate\/u_icg [^;]*\.GCLK(\)\([^)]*\)/\1\4\3\2/
}

# Bad input for the proof of release 3.1 against release 3.0: in a copy of
# the gated netlist, lane 2's odd bank takes its write enable on its chip
# enable pin and so no longer reads, which the proof must fail on.
/^ fakeram7_64x256 \\u_lane2\/u_bank_odd\/u_ram /,/;$/{
/\.we_in(/{
h
s/^.*\.we_in(\([^)]*\)).*$/\1/
x
}
/\.ce_in(/{
G
s/\.ce_in([^)]*)\(.*\)\n\(.*\)$/.ce_in(\2)\1/
}
}

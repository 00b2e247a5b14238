# Bad input for scripts/xcheck: leaves open the one cell input that the rst_n
# port drives in a netlist, so that the core reset register never leaves X,
# which the check must fail.
s/\.\([A-Z]*\)(rst_n)/.\1()/

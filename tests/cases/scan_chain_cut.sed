# Bad input for scripts/scan_flush: leaves the input of the scan output buffer
# of chain 5 open in a stitched netlist, so that the chain no longer reaches
# scan_out[5], which the check must fail.
s/\(scan_out_buffer_5 (\.A(\)[^)]*)/\1)/

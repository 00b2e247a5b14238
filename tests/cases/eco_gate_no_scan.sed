# Bad input for the patched probe bench: the loader gate's test enable is tied
# low, so scan shift does not open it.
/u_clock_gate (/,/);/ s/\.scan_en   (scan_en)/.scan_en   (1'b0)/

# Bad input for scripts/check_views.py: moves the pin of ops_tdata[0] to the
# south-west corner of a copy of the abstract, which the check must fail.
/^  PIN ops_tdata\[0\]$/,/^  END ops_tdata\[0\]$/ s/RECT .*/RECT  0 0 0.084 0.024 ;/

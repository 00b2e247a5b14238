# Bad input for scripts/check_views.py: drops the clock-to-output arcs of
# ops_tvalid from a copy of a timing model, which the check must fail.
/^    pin("ops_tvalid") {$/,/^    }$/ {
    /^      timing() {$/,/^      }$/d
}

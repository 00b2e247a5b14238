# Bad input for the proof of revision D against release 3.1, with
# release40_check_free_held.sed: the left-out list takes lane 2's bank check
# as a free register.
$a\
register candidate u_lane2/res_fail

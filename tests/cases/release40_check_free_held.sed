# Bad input for the proof of revision D against release 3.1, with
# release40_check_free_left_out.sed: lane 2's bank check is no longer held
# at 0 but left free, so a failing check can zero lane 2's length at the
# parse's transport stage, which the proof must fail on.
/^hold u_lane2\/res_fail$/d

# Bad input for release 4.0's probe bench in four states: in a copy of the
# lane, a second beat reads the banks but neither parity macro, and the
# parity checks take the words that the parity macros still hold from the
# first beat. Each gate follows the lowered ce, so the macro clock check sees
# nothing, and every row of the probe bench's bases is zero, so the held
# parity words equal those a read would return and the ports do not change.
# The probe bench makes the held words unknown, and the unknown check results
# must then reach a check of the bench.
s/\.ce      (write_even | read),/.ce      (write_even | read \& ~second),/
s/\.ce      (write_odd | read),/.ce      (write_odd | read \& ~second),/

# Bad input for release 3.1's probe bench in four states: in a copy of the
# lane, a second beat reads neither bank, and the lane compares the rows that
# the banks still hold from the first beat. Each gate follows the lowered ce,
# so the macro clock check sees nothing, and every row of the probe bench's
# bases is zero, so the held rows equal those a read would return and the
# ports do not change. Release 3.0's macro model gave unknown rows there, and
# so must the probe bench, whose lane results then turn unknown.
s/\.ce    (write_even | read),/.ce    (write_even | read \& ~second),/
s/\.ce    (write_odd | read),/.ce    (write_odd | read \& ~second),/

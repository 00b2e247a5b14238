# Bad input for scripts/vt_share: turns every RVT cell of a netlist into its
# SLVT twin, which puts the SLVT share far over the limit.
s/^\( *[A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /

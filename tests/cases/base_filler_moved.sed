# One filler of revision A's release 2.0 layout one site east
s/^\(    - FILLER_0_1003 DECAPx6_ASAP7_75t_SL + SOURCE DIST + PLACED ( \)56322 /\156376 /

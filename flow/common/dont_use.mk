# Cells kept out of mapping and repair

# The platform overwrites DONT_USE_CELLS, so the list goes on the flow's command line.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the SDFH swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

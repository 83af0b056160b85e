# METAL ECO
# The patch of release 1.2 on release 1.1's layout. Its nets are routed on M1 to
# M4 alone, so the masks of M5 and above, the grid's M8 and M9 and every base
# layer stay those of 1.1. The mask list and the sign-off configuration's frozen
# layers name the same set.
set eco_patch eco/errors_flag.spares
set eco_route_layers M1-M4
set eco_layers {M1 V1 M2 V2 M3 V3 M4}

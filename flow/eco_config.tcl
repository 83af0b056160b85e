# METAL ECO
# A patch's nets are routed on M1 to M4 alone, so the masks of M5 and above, the
# grid's M8 and M9 and every base layer stay those of the base layout.
set eco_route_layers M1-M4

# Ring slice power grid
# A second set of M5 straps halfway between the first halves the run along the
# M1/M2 rails to the nearest strap. With one set the slice dropped 0.84% of
# VDD at the north end of its first SRAM channel, over its 0.75% share.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

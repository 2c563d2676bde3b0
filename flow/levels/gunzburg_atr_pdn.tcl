# Top power grid
# A second set of M5 straps halfway between the first, as in the slice. The
# partitions' clock delay chains put up to 0.7 mW into the lowest 5 um of a
# channel, and with one strap of each net across the channel those rows
# dropped 2.6% of VDD.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

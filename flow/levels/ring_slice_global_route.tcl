# Ring slice: its own additions to the global route stage

# Slews on long routes
# Some nets go around the SRAMs on routes far longer than their pins' spread,
# and repair_design, which estimates such a net again, leaves them: run b3's
# global route kept 24 pins over the 320 ps limit at SS, up to 655 ps. Each
# such load gets a buffer halfway along its route here, before the detailed
# route and not in the ECO stage among routed wires. Their drivers keep their
# size, since stronger read data merge cells load their shared select (b4).
# b5's stage ended with hold buffers (hold2758, a BUFx2) taking loads to
# 679 ps at SS after one round, hence the repeated rounds, and b9's rounds,
# which left none over the limit at global route, still had their detailed
# route take 12 read data loads to 322 to 357 ps at SS, hence the margin on
# long nets.
source flow/stages/slew_repair.tcl
source flow/stages/slew_rounds.tcl
slew_rounds

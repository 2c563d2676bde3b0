# Raster crossbar: scan chain ends at the ports

# Chain end latches
# The stitch clocks each chain's last lockup latch with its chain's last flop,
# and six of the eight sat behind clock gates. Sign-off s24 on xw read the
# latch of chain 7 at 468.7 ps at SS, 51.2 ps after the port registers' mean
# (at most 45.45). Each latch hangs on the output of the nearest ungated leaf
# instead, whose flops were clocked at 407 to 419 ps there. The latch closes
# at the rising edge, so its hold against its chain's last flop now rests on
# that flop's clock-to-output time, and the sign-off times it.
source flow/stages/scan_out_clock.tcl

proc balance_clocks {} {
  scan_out_latches_on_leaves Y
}

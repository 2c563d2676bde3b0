include = ["signoff/gunzburg_atr.limits.toml", "signoff/gunzburg_atr.bumps.toml"]
design = "designs/gunzburg_atr.json"

[files]
synth = "build/flow/gunzburg_atr/1_synth.v"
odb = "build/flow/gunzburg_atr/final.odb"
gds = "build/flow/gunzburg_atr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunzburg_atr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunzburg_atr.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ring_slice"
lef = "build/flow/ring_slice/views/ring_slice.lef"
gds = "build/flow/ring_slice/final.gds"
lib = { slow = "build/flow/ring_slice/views/ring_slice_slow.lib", fast = "build/flow/ring_slice/views/ring_slice_fast.lib", typical = "build/flow/ring_slice/views/ring_slice_typical.lib" }

[[macro]]
name = "raster_crossbar"
lef = "build/flow/raster_crossbar/views/raster_crossbar.lef"
gds = "build/flow/raster_crossbar/final.gds"
lib = { slow = "build/flow/raster_crossbar/views/raster_crossbar_slow.lib", fast = "build/flow/raster_crossbar/views/raster_crossbar_fast.lib", typical = "build/flow/raster_crossbar/views/raster_crossbar_typical.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the top's chain segments are added after placement; the RTL only chains the partitions"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores address bits 1:0"

# Scan stitching puts a lockup latch between clock groups, and a latch open
# while the clock is high at the entry of the top's own segment.
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_entry_*"]
reason = "lockup and entry latches of the scan chains, added at stitching"

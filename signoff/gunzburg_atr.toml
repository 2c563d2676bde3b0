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

# Every writable field lies in bits 10:0 (Interface specification, AXI4-Lite
# register file), so the register file keeps only those bits of a write.
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 10, so write data bits 31:11 and the strobes of bytes 2 and 3 are never read"

# Scan stitching puts a lockup latch between clock groups, and a latch open
# while the clock is high at the entry of the top's own segment.
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_entry_*"]
reason = "lockup and entry latches of the scan chains, added at stitching"

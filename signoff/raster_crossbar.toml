include = "signoff/raster_crossbar.limits.toml"
design = "designs/raster_crossbar.json"

[files]
synth = "build/flow/raster_crossbar/1_synth.v"
odb = "build/flow/raster_crossbar/final.odb"
gds = "build/flow/raster_crossbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/raster_crossbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raster_crossbar.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"

# The bench runs the whole block, so the slices' SRAMs need their model here too
[[macro]]
name = "fakeram_256x128"

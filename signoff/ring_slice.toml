include = "signoff/ring_slice.limits.toml"
design = "designs/ring_slice.json"

[files]
synth = "build/flow/ring_slice/1_synth.v"
odb = "build/flow/ring_slice/final.odb"
gds = "build/flow/ring_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_slice.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"

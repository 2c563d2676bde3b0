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

# Lines are allocated in blocks of 32, so the low five bits of the line limit
# cannot change a credit and the occupancy's low five bits are always zero.
[[allow]]
what = "unread_input"
names = ["limit_lines[0]", "limit_lines[1]", "limit_lines[2]", "limit_lines[3]", "limit_lines[4]"]
reason = "lines are allocated in blocks of 32; the low five bits of the limit cannot change a credit decision"

[[allow]]
what = "constant_output"
names = ["status_lines_used[0]", "status_lines_used[1]", "status_lines_used[2]", "status_lines_used[3]", "status_lines_used[4]"]
reason = "occupancy is counted in blocks of 32 lines, so its low five bits are zero"

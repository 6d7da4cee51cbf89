include = "signoff/are_port.limits.toml"
design = "designs/are_port.json"

[files]
synth = "build/are_port/1_synth.v"
odb = "build/are_port/6_final.odb"
gds = "build/are_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

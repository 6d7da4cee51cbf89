include = "signoff/are_top.limits.toml"
design = "designs/are_top.json"

[files]
synth = "build/are_top/1_synth.v"
odb = "build/are_top/6_final.odb"
gds = "build/are_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "are_port"
lef = "build/are_port/views/are_port.lef"
gds = "build/are_port/6_final.gds"
lib = { slow = "build/are_port/views/are_port_slow.lib", fast = "build/are_port/views/are_port_fast.lib", typical = "build/are_port/views/are_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

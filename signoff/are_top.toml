include = ["signoff/are_top.limits.toml", "signoff/are_top.bumps.toml"]
design = "designs/are_top.json"

# the partition's views; CI's early run names views of the placed partition
[vars]
views = "build/are_port/views"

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
lef = "$views/are_port.lef"
gds = "build/are_port/6_final.gds"
lib = { slow = "$views/are_port_ss.lib", typical = "$views/are_port_tt.lib", fast = "$views/are_port_ff.lib" }

# drivers and loads of the pins: a 4x buffer outside and a short board or
# link-layer load; budgets are the specification's
[[timing.port]]
name = ["clk", "pclk", "tck", "rst_n", "presetn", "trst_n", "tms", "tdi", "tdo", "test_mode", "scan_en", "scan_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["link_*", "s_axis_*", "m_axis_*", "apb_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
modes = ["func"]
output_ns = [0.0, 2.0]

# the functional SDC bounds scan_out as the shift mode does (4 ns of tck's
# 10 ns outside); no functional data leaves on it
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# in shift mode every port but the clocks and resets is timed against tck
# with 4 ns of the 10 ns cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the APB registers are 16 bits wide at most; the upper half of PRDATA
# carries only the ID register's constant (0x4152), whose zero bits are
# constant outputs, and the upper half of PWDATA is not read (Abaco-ARE
# Interface, APB registers)
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31:16 of every register read are 0 but for the ID register, whose value 0x4152_4501 is a constant; these are its zero bits in the upper half"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register is 16 bits wide at most (LENGTH), so bits 31:16 of a write are not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# ----------------------------------------------------------------------------
# Clock-domain crossings of the top (architecture, clocks and resets): the
# core clock clk, the APB clock pclk and the TAP clock tck are unrelated.
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["abort_acknowledge", "abort_request", "bist_acknowledge", "bist_done", "bist_refused", "bist_request", "start_acknowledge", "start_request", "status_refused", "u_apb_regs.g_sync_code[*].u_sync.d", "u_apb_regs.g_sync_dropped[*].u_sync.d"]
reason = "request and acknowledge levels of the start, abort and BIST handshakes, the sequencer's refused level, its status code (one bit changed a step) and the dropped-flit count (Gray coded), each bit into a two-stage synchroniser of the receiving clock; the functional SDC bounds clk to pclk at half a core cycle, so the bits of the code and the count keep their order"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
reason = "the TAP reset is asserted asynchronously and released through its own two-stage synchroniser on tck"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "the APB reset is asserted asynchronously and released through its own two-stage synchroniser on pclk"

[[crossing]]
scheme = "qualified"
from = ["apb_coll_id", "apb_format_bf16", "apb_length", "apb_coord_x", "apb_coord_y", "apb_coord_z", "apb_ring_x", "apb_ring_y", "apb_ring_z"]
to = ["cfg_id", "cfg_bf16", "cfg_length", "u_sequencer.coord", "u_sequencer.ring"]
reason = "the configuration registers of the APB domain refuse writes while busy, which is set from the START write (start_pending) until the synchronised busy level falls, and the sequencer loads them only on start_accept, which follows from the synchronised start request"

[[crossing]]
scheme = "qualified"
from = ["bist_fail"]
to = ["u_tap.data_shift"]
reason = "the BIST fail flags are held once BIST is done, and the TAP's status capture passes them only when the synchronised done level is seen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port_xn.scan_in", "u_port_xp.scan_in", "u_port_yn.scan_in", "u_port_yp.scan_in", "u_port_zn.scan_in", "u_port_zp.scan_in"]
reason = "scan data into the partitions' chains: in the functional mode scan_en is 0 and the partitions' scan muxes take their D inputs; the shift mode times these paths against tck"

[[crossing]]
scheme = "other"
from = ["dest_flit", "u_local_port.g_input[*].entry_data", "u_xbar.entry_flit", "u_port_xn.scan_out", "u_port_xp.scan_out", "u_port_yn.scan_out", "u_port_yp.scan_out", "u_port_zn.scan_out", "u_port_zp.scan_out"]
to = ["scan_out"]
reason = "the last flops of the scan chains drive scan_out, which the functional mode times against tck only as a bounded delay; the data is used in the shift mode, which times it against tck"

include = "signoff/ubd.limits.toml"
design = "design.json"
patience = 8

# the flow variant whose final database is judged: base, or eco for the ECO stage's result
# (make -f flow/flow.mk do-eco), with -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ubd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ubd/$variant/6_final.odb"
gds = "build/flow/results/asap7/ubd/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ubd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubd.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macro/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"

# scan ports: the specification gives them no budget in func, where they are held or unread,
# and every port takes the tester's budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# clock domain crossings (doc/plan.rst, Clocks, resets and test; Capture and elastic buffer)
[[crossing]]
scheme = "synchroniser"
from = ["g_group[*].u_capture.overflow_toggle", "g_group[*].u_capture.write_pointer_gray", "g_group[*].u_read.read_pointer_gray"]
reason = "Gray write and read pointers of the four-entry elastic buffers and the overflow toggle, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_lg*_n"]
to = ["g_group[*].u_lane_reset_core.u_sync.first_stage", "g_group[*].u_lane_reset_fclk.u_sync.first_stage"]
modes = ["func"]
reason = "each lane group reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["g_group[*].u_core_reset_fclk.u_sync.first_stage", "u_core_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in the core domain and in each lane group domain"

[[crossing]]
scheme = "other"
from = ["g_group[*].u_capture.g_entry[*].entry"]
to = ["scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
reason = "the four fclk scan chains end at scan_out[12] to scan_out[15], which carry data only while scan_en shifts on scan_clk; in func nothing reads them"

[[crossing]]
scheme = "qualified"
from = ["g_group[*].u_capture.g_entry[*].entry"]
reason = "elastic buffer entries, written on the falling fclk edge with the write pointer step that announces them, and read by the core only once that step has left the write pointer synchronizer"

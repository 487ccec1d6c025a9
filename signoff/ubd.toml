include = "signoff/ubd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ubd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ubd/base/6_final.odb"
gds = "build/flow/results/asap7/ubd/base/6_final.gds"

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

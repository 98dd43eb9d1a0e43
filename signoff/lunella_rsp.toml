include = "signoff/lunella_rsp.limits.toml"
design = "design.json"
patience = 4

# variant "eco" is the release: the ECO stage (flow/eco_list.tcl) on the base flow's routed
# database; "base" is that database
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/asap7/lunella_rsp/base/1_2_yosys.v"
odb = "$flow/results/asap7/lunella_rsp/$variant/6_final.odb"
gds = "$flow/results/asap7/lunella_rsp/$variant/6_final.gds"

[frozen]
start = "$flow/results/asap7/lunella_rsp/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds a buffer (eco1_buffer_*) on one long net and hold cells, and moves no cell of the routed database"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after global placement, and scan_en is 0 in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg flops to clk_core flops"

[[allow]]
what = "constant_output"
names = ["detection_tdata[61]", "detection_tdata[62]"]
reason = "bits 62:61 of every detection and marker beat are 0 by the beat format of doc/interface.rst"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer; test_mode is 0 in func"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both clocks come from one tester edge in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_address", "u_register_port.hold_write_data", "u_register_port.read_hold"]
reason = "held words of the register port, stable from request to acknowledge and sampled behind the synchronized request or acknowledge"

# The stated macro powers for the drop are 4 mW per 256x128, 2.5 mW for the 256x64 and 2 mW
# per two-port. The Liberty views give 1.345 pJ per clock edge, 2.86 mW at 1.0625 GHz with
# the clock running in every cycle, so only the 256x128 needs the difference. The others
# are above their stated figure already.
[power]
macro_mw.fakeram_256x128 = 1.14

# hand-off views that a rebuild reproduces exactly; GDS, SPEF and the netlist are built only
[[rebuilt]]
committed = "views/lunella_rsp.lef"
built = "build/views/lunella_rsp.lef"

[[rebuilt]]
committed = "views/lunella_rsp_*.lib"
built = "build/views/lunella_rsp_*.lib"

[[rebuilt]]
committed = "views/lunella_rsp_*.sdc"
built = "build/views/lunella_rsp_*.sdc"

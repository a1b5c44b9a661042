include = "signoff/pbd.limits.toml"
design = "design.json"

# -D stage=route judges the routed DEF before the ECO round, for the power check while closing
[vars]
stage = "final"

[files]
synth = "build/pbd/synth/pbd.v"
def = "build/pbd/$stage/pbd.def"
gds = "build/pbd/final/pbd.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["ahb_readyout", "ahb_resp"]
reason = "the register block answers every transfer with no wait state and an OKAY response"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]", "ahb_wdata[31]", "ahb_wdata[30]", "ahb_wdata[29]", "ahb_wdata[28]", "ahb_wdata[27]", "ahb_wdata[26]", "ahb_wdata[25]", "ahb_wdata[24]", "ahb_wdata[23]", "ahb_wdata[22]", "ahb_wdata[21]", "ahb_wdata[20]", "ahb_wdata[19]", "ahb_wdata[18]", "ahb_wdata[17]", "ahb_wdata[16]", "ahb_wdata[15]", "ahb_wdata[14]", "ahb_wdata[13]", "ahb_wdata[12]", "ahb_wdata[11]", "ahb_wdata[10]", "ahb_wdata[9]", "ahb_wdata[8]", "ahb_wdata[7]", "ahb_wdata[6]", "ahb_wdata[5]", "ahb_wdata[4]", "ahb_wdata[3]", "ahb_wdata[2]", "ahb_wdata[1]"]
reason = "registers are whole words with one writable bit each (CTRL.STOP and CMD.FLUSH), every access is taken as a word access, and a transfer is valid on HTRANS[1] alone"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first"]
modes = ["func"]
reason = "the core reset pin is asynchronous to clk and enters only the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.ports_open", "u_ctrl.u_control_receive.acknowledge", "u_ctrl.u_status_send.request", "u_regs.u_control_send.request", "u_regs.u_status_receive.acknowledge"]
reason = "request and acknowledge toggles of the two handshakes, and the core's ports-open level shown as CORE_RESET, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_status_send.held"]
to = ["u_regs.u_status_receive.value"]
reason = "status and counters are held in the core while the request toggle crosses, and the fabric side captures them under an enable from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_control_send.held"]
to = ["u_ctrl.u_control_receive.value"]
reason = "control bits are held on the fabric side while the request toggle crosses, and the core captures them under an enable from the synchronized request"

[[fault]]
name = "withdrawn_macro"
patch = "tests/faults/withdrawn_macro.patch"
build = "rm -f build/kit/asap7.stamp && make synth"
command = "make check-macros"
says = "FAIL synth withdrawn macro"
needs = ["build/pbd/place/pbd.v", "build/pbd/final/pbd.v"]

[[fault]]
patch = "tests/faults/stale_claim.patch"
fails = "bench:run/test=slots"

[[fault]]
patch = "tests/faults/queue_reserve.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/l2_idle.patch"
fails = "bench:run/test=stop"

[[fault]]
patch = "tests/faults/ports_open.patch"
fails = "bench:run/test=core_reset"

# a request register that the core reset leaves alone; the RTL bench starts from zeros, so only the
# four-state reset check with the L2 stalled through the first reset shows it
[[fault]]
name = "skid_reset"
patch = "tests/faults/skid_reset.patch"
command = "make check-xreset"
says = "FAIL l2_req_valid"

# the workload's power at TT and 0.833 ns, met in release 1.3 (runs r14 and s07)
[[goal]]
figure = "power_mw"
max = 100.0

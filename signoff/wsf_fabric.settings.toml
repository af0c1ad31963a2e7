# wsf_fabric sign-off settings that follow the implementation, shared by the level and its ECOs

[[mode]]
name = "func"
sdc = ["flow/constraints/wsf_fabric.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wsf_fabric.shift.sdc"]

# Budgets of the ports that the specification leaves to the team
[[timing.port]]
name = ["clk", "rst_n", "scan_en", "fabric_idle", "monitor_*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan data ports hold still in func mode and shift at 10 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In shift mode the core and ingress ports only need to hold still
[[timing.port]]
name = ["core_*", "ingress_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "wsf_monitor"
lef = "views/wsf_monitor.lef"
lib = { slow = "views/wsf_monitor_ss.lib", typical = "views/wsf_monitor_tt.lib", fast = "views/wsf_monitor_ff.lib" }
model = ["views/wsf_monitor_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis, in the tiles and in the top"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the fabric reset is asynchronous at the port and enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync1"]
modes = ["shift"]
reason = "shift mode leaves the SE pins on scan_en, which the crossing search takes as 0, so rst_n reaches the synchronizer's first stage through its D pin as in func; the reset is asynchronous at the port and the two-flop synchronizer takes it"

[[crossing]]
scheme = "static"
from = ["u_tile*.ring_out[68]"]
to = ["u_stop*.ring_body[64]"]
reason = "a tile ties the broadcast and reservation fields of its flits (ring_out[68:64], one tie net in the netlist) to 0, so the tile's timing view gives them no arc; they never change. Since the ring change they reach only the stop's ring register, not its eject register"

# Bulkhead-BGS channel partition
include = "signoff/bgs_channel.limits.toml"
design = "designs/bgs_channel.json"
patience = 2

[files]
synth = "build/bgs_channel/1_synth.v"
odb = "build/bgs_channel_eco/6_final.odb"
gds = "build/bgs_channel_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgs_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_channel.shift.sdc"]

# Port budgets. The top's side of each boundary path gets 65% of the period, so the partition
# keeps 35% and its boundary ports carry 722.1 ps of outside delay.
[[timing.port]]
name = "rd*_dq*"
modes = ["func"]
input_ns = [0.150, 0.4055]
against = "pin"
both_edges = true
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ca_cmd*"
modes = ["func"]
output_ns = [-0.380, 0.380]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ca_ck"
output_ns = [0.0, 0.0]
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rd*_rdqs"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7221]
output_ns = [0.0, 0.7221]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Macro models for the bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Netlist structure
[[allow]]
what = "latch"
names = ["g_group[*].u_lane.entry_word", "scan_lockup_*"]
reason = "each lane FIFO entry holds its falling half in latches open while the strobe is low, and the chains change clock through lockup latches"

[[allow]]
what = "unread_input"
names = ["bcast_addr[0]", "bcast_addr[1]", "bcast_addr[10]", "bcast_addr[11]", "bcast_addr[20]", "bcast_addr[21]", "bcast_addr[30]", "bcast_addr[31]"]
reason = "bank b broadcasts only word addresses with b in their two low bits, so a unit compares the upper eight bits"

[[allow]]
what = "unread_input"
names = ["desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]"]
reason = "the descriptor uses bits 28 to 0 of the 46-bit queue entry, and the rest are reserved"

# Read-lane capture flops
[[timing.offset]]
name = ["g_group*u_lane*rise_capture*", "g_group*u_lane*fall_capture*"]
reason = "each lane's 32 capture flops hang on a short strobe branch of their own (at most 120 ps of strobe insertion, the specification's), so that data is taken at the pin's window; the FIFO write side behind them is clocked later on purpose and sets the strobe's mean arrival"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_group[*].u_lane.write_gray"]
reason = "Gray-coded lane write pointer into core_clk through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "asynchronous assertion, release through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_group[*].u_lane.entry_word", "g_group[*].u_lane.g_entry[*].rise_store"]
to = ["g_group[*].u_lane.data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["u_sched.lane_clear"]
to = ["g_group[*].u_lane.select", "g_group[*].u_lane.write_gray"]
reason = "asynchronous clear of the lane write side, changed only after the strobe has been quiet for RL + 12 core cycles (reset recovery)"

# Power
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

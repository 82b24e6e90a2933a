# Bulkhead-BGS top level
include = "signoff/bgs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bgs_top/1_synth.v"
odb = "build/bgs_top_eco/6_final.odb"
gds = "build/bgs_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_top.shift.sdc"]

# Ports that the specification's budgets leave to the project
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rd*_rdqs"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ca*_ck"
output_ns = [0.0, 0.0]
load_ff = 5

[[timing.port]]
name = "cfg_clk_out"
output_ns = [0.0, 0.0]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift mode, at the scan clock's 10 ns
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "bgs_channel"
lef = "build/bgs_channel_eco/abstract/bgs_channel.lef"
gds = "build/bgs_channel_eco/6_final.gds"
lib = { slow = "build/bgs_channel_eco/abstract/bgs_channel_slow.lib", typical = "build/bgs_channel_eco/abstract/bgs_channel_typical.lib", fast = "build/bgs_channel_eco/abstract/bgs_channel_fast.lib" }

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chains change clock through lockup latches"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers only OKAY (00) and SLVERR (10), so bit 0 of each response is 0"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_core_reset_sync.stage"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clkrst.u_cfg_reset_core_sync.stage", "u_clkrst.u_cfg_reset_sync.stage"]
reason = "asynchronous assertion, release through the configuration reset synchronizers of both clocks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ch*.rst_n"]
reason = "the partitions take rst_n asynchronously and release it through their own reset synchronizer, which the partition's sign-off checks; the top's gate only holds the release until two core cycles after the top's units leave reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_ch*.scan_in"]
reason = "scan_in changes only in shift mode; in the functional mode scan_en at 0 deselects every SI pin behind it, and its one-period bound keeps the path timed"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Power
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Bench runs beyond the twelve that the design's bench may list
[[extra_bench]]
top = "bgs_tb"
files = ["tb/bgs_tb_axi.sv", "tb/bgs_tb_act.sv", "tb/bgs_tb_lane.sv", "tb/bgs_tb_dram.sv", "tb/bgs_tb_result.sv", "tb/bgs_tb.sv"]
plusargs = ["+test=reset_credits"]

# Project faults: each bad input must fail its bench run
[[fault]]
patch = "tests/cases/shift_gate_bad.patch"
fails = "bench:run/test=both_resets"

[[fault]]
patch = "tests/cases/recovery_tras_bad.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/trp_copy_bad.patch"
fails = "bench:run/test=slow_group"

[[fault]]
patch = "tests/cases/read_quiet_bad.patch"
fails = "bench:run/test=disable"

[[fault]]
patch = "tests/cases/read_age_bad.patch"
fails = "bench:run/test=disable"

[[fault]]
patch = "tests/cases/partition_release_bad.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/reset_edge_bad.patch"
fails = "bench:run/test=cfg_reset"

[[fault]]
patch = "tests/cases/idle_prea_bad.patch"
fails = "bench:run/test=disable"

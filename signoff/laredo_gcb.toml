include = ["signoff/laredo_gcb.limits.toml", "signoff/laredo_gcb.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/laredo_gcb/1_synth.v"
def = "build/laredo_gcb/8_finish.def"
gds = "build/laredo_gcb/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/laredo_gcb/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/laredo_gcb/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laredo_gcb/shift.sdc"]

# drivers of the clock, reset and test pins
[[timing.port]]
name = ["clk", "reg_clk", "scan_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan pins are idle outside shift, with a tenth of their chain clock's period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# functional pins are held by the tester in shift, with the scan pins' share
[[timing.port]]
name = ["hit_*", "res_*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# hardened partitions, with the views that their own flow writes
[[macro]]
name = "gcb_tile"
lef = "build/gcb_tile/gcb_tile.lef"
gds = "build/gcb_tile/8_finish.gds"
lib = { slow = "build/gcb_tile/gcb_tile_ss.lib", typical = "build/gcb_tile/gcb_tile_tt.lib", fast = "build/gcb_tile/gcb_tile_ff.lib" }

[[macro]]
name = "gcb_finder"
lef = "build/gcb_finder/gcb_finder.lef"
gds = "build/gcb_finder/8_finish.gds"
lib = { slow = "build/gcb_finder/gcb_finder_ss.lib", typical = "build/gcb_finder/gcb_finder_tt.lib", fast = "build/gcb_finder/gcb_finder_ff.lib" }

# the memories inside them
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeram7_64x28.sv"]

# A second bench of the top for two rules that the runs of the design's bench do not reach: the table of an
# event whose first hit comes after the COMMIT write's acknowledge, and the carry of the 32-bit counters.
[[extra_bench]]
top = "gcb_commit_carry_tb"
files = ["tb/gcb_tb_model_pkg.sv", "tb/gcb_commit_carry_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=commit", "+test=carry"]

# one-line faults that the design's bench lets pass, each caught by a run of the second bench (make commit-carry)
[[fault]]
name = "commit_behind_loading_event"
patch = "tests/faults/commit_behind_loading_event.patch"
command = "make commit-carry"
says = "FAIL commit-carry commit"

[[fault]]
name = "counter_upper_half_down"
patch = "tests/faults/counter_upper_half_down.patch"
command = "make commit-carry"
says = "FAIL commit-carry carry"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous at the pin, sampled by the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous at the pin, sampled by the two-stage register port reset synchronizer"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q*"]
reason = "four-phase request from reg_clk, two flip-flops into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack*"]
gated_by = ["u_register_reset_sync.second*"]
reason = "four-phase acknowledge from clk, two flip-flops into reg_clk, cleared by the synchronized register port reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_q*", "u_regport.addr_q*", "u_regport.wdata_q*"]
reason = "held by the requester from request to acknowledge, and taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold*"]
reason = "loaded before the core acknowledge and held until the request falls, taken in reg_clk with the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before a test and held through it"

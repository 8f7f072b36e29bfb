include = "signoff/gcb_tile.limits.toml"
design = "designs/gcb_tile.json"

[files]
synth = "build/gcb_tile/1_synth.v"
def = "build/gcb_tile/8_finish.def"
gds = "build/gcb_tile/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcb_tile/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gcb_tile/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcb_tile/shift.sdc"]

# the top's side of every partition port takes 65% of the period for setup, and for hold at most the largest of the
# minimum outside delays; the groups below narrow both to what the constraints give them
[[timing.port]]
name = "*"
input_pct = [9.4, 65]
output_pct = [2.7, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["drain_valid", "drain_addr*", "drained_valid", "drained_event"]
input_pct = [9.4, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["edge_credit*"]
input_pct = [6.3, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["bank_valid", "bank_addr*"]
input_pct = [5.8, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["resp_valid", "resp_tag*", "resp_data*"]
input_pct = [5.3, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["wt_*"]
input_pct = [4.7, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["list_*"]
input_pct = [3.7, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["mbist_en", "mbist_start"]
input_pct = [3.2, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

# the top's side of the feature write and of beat_valid takes more than 65%
[[timing.port]]
name = ["feat_*"]
input_pct = [2.7, 69]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["rst_n"]
input_pct = [2.1, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["cnt_*"]
input_pct = [1.1, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["bank_data*"]
output_pct = [2.7, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["gather_done", "done_event"]
output_pct = [2.1, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["edge_valid", "edge_bank*", "edge_addr*", "edge_tag*"]
output_pct = [1.6, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["beat_valid"]
output_pct = [0.0, 77]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[timing.port]]
name = ["beat_data*", "mbist_done", "mbist_fail*", "mbist_sig*", "scan_out*", "perf_*"]
output_pct = [0.0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 40

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after the first global placement"

# the other partition's memories, which the top-level bench that tests this block also simulates
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeram7_64x28.sv"]

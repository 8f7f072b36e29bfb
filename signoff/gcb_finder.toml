include = "signoff/gcb_finder.limits.toml"
design = "designs/gcb_finder.json"

[files]
synth = "build/gcb_finder/1_synth.v"
def = "build/gcb_finder/8_finish.def"
gds = "build/gcb_finder/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcb_finder/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gcb_finder/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcb_finder/shift.sdc"]

# the top's side of every partition port takes 65% of the period for setup, and for hold at most the largest of the
# minimum outside delays; the groups below narrow both to what the constraints give them
[[timing.port]]
name = "*"
input_pct = [2.1, 65]
output_pct = [0.6, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["mbist_en", "mbist_start"]
input_pct = [2.1, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
input_pct = [1.1, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.6, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["hit_*"]
input_pct = [0.0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["load_credit"]
output_pct = [0.6, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["mbist_done", "mbist_fail*", "mbist_sig*", "scan_out*", "list_*"]
output_pct = [0.0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after the first global placement"

# the other partition's memories, which the top-level bench that tests this block also simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/gcb_fault_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

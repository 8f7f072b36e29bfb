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

# the top's side of every partition port takes 65% of the period
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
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

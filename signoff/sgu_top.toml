include = ["signoff/sgu_top.limits.toml", "signoff/sgu_top.bumps.toml"]
design = "designs/sgu_top.json"

[files]
synth = "build/sgu_top/synth/sgu_top.v"
def = "build/sgu_top/6_final.def"
gds = "build/sgu_top/results/asap7/sgu_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sgu_top.sdc", "constraints/sgu_top.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgu_top.sdc", "constraints/sgu_top.scan.sdc"]

# PORTS
# Scan ports share the 10 ns shift cycle with the tester, 40% outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "sgu_partition"
lef = "build/sgu_partition/results/asap7/sgu_partition/base/sgu_partition.lef"
gds = "build/sgu_partition/results/asap7/sgu_partition/base/6_final.gds"
lib = { slow = "build/sgu_partition/results/asap7/sgu_partition/base/sgu_partition_slow.lib", fast = "build/sgu_partition/results/asap7/sgu_partition/base/sgu_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

include = ["signoff/sgu_top.limits.toml", "signoff/sgu_top.bumps.toml"]
design = "designs/sgu_top.json"

[files]
synth = "build/sgu_top/synth/sgu_top.v"
# The hold ECO writes the final layout as the flow variant eco (make eco-sgu_top).
def = "build/sgu_top/results/asap7/sgu_top/eco/6_final.def"
gds = "build/sgu_top/results/asap7/sgu_top/eco/6_final.gds"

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

# In func the scan ports carry no data, and the scan constraints give them half of their own
# clock's period outside, as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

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
# The partition's run writes the slow and fast views. The typical view, which sign-off needs for
# clock slew and power, is written by the top's flow from the same layout (make
# partition-typical-sgu_top).
lib = { slow = "build/sgu_partition/results/asap7/sgu_partition/base/sgu_partition_slow.lib", fast = "build/sgu_partition/results/asap7/sgu_partition/base/sgu_partition_fast.lib", typical = "build/sgu_top/partition_views/sgu_partition_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

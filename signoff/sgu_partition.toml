include = "signoff/sgu_partition.limits.toml"
design = "designs/sgu_partition.json"

[files]
synth = "build/sgu_partition/synth/sgu_partition.v"
def = "build/sgu_partition/6_final.def"
gds = "build/sgu_partition/results/asap7/sgu_partition/base/6_final.gds"

# GOALS
# The spares may cost the partition some of Release 1.4's +34.8 ps at SS, not more than 10 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sgu_partition.sdc", "constraints/sgu_partition.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgu_partition.sdc", "constraints/sgu_partition.scan.sdc"]

# PORT BUDGETS
# The spine side of every partition pin takes 70% of the cycle. scan_en keeps 70% of the
# cycle inside the partition for its buffer tree.
[[timing.port]]
name = "scan_en"
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# The partition is tested where it stands, in the top's bench, which also holds the queue SRAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

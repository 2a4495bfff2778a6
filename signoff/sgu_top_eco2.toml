include = ["signoff/sgu_top.limits.toml", "signoff/sgu_top.bumps.toml"]
# ECO 2: STATUS bit 1 is a sticky overflow flag and the revision reads 0x02, made in metal alone
# on the spare cells of the base top. make eco2-sources writes the patched copy of the sources,
# eco2-synth its synthesis (the reference for equivalence) and eco2-sgu_top the layout.
design = "build/eco2/designs/sgu_top.json"

[files]
synth = "build/eco2/synth/sgu_top.v"
def = "build/sgu_top/results/asap7/sgu_top/eco2/6_final.def"
gds = "build/sgu_top/results/asap7/sgu_top/eco2/6_final.gds"

# FROZEN
# The start is the base top's final DEF (the hold ECO's layout). Every cell, fill included,
# keeps its master and place, and the ECO only reconnects spare and tie cells. Only the
# changed nets are routed, up to M4, with every other net's wiring held. Twelve of them are
# nets of the base that gain a load, and they are routed anew, so their old wiring on M5 to M7
# goes (run t15); M8, M9 and the vias between them carry power only and stay as released.
[frozen]
start = "build/sgu_top/results/asap7/sgu_top/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 is a metal-only change on the spare cells of the base top"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The base's setup goal, and its power bound
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "power_mw"
max = 222.0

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "CTRL holds write data bits 2 to 0 and every other register is read-only, so the higher write data bits reach no register"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_request", "u_csr.access_ack", "u_core_reset.second_stage"]
reason = "the four-phase request and acknowledge of an APB access, and the synchronized core reset seen by the APB side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_index", "u_apb.access_write", "u_apb.access_wdata"]
reason = "held by the APB side while its request is high; the core side acts on them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_snapshot"]
reason = "written before the acknowledge rises and held until the request falls; the APB side takes it once it sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage"]
reason = "presetn passes the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
reason = "rst_n passes the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "every other path from the pin passes the test-mode multiplexer of the core reset synchronizer, which the functional mode holds on the synchronized reset (test_mode = 0)"

# POWER-VIRUS ACTIVITY
# The bench's power_virus run on each level's final netlist, with the other level as RTL, at the
# period of the design file's first clock, as the sign-off power check runs it. The dump holds
# the level's nets and the pins of its cells (two scopes down from the level's instance), which
# is what the timer's VCD reader matches by name. Included after flow/flow.mk,
# flow/sgu_top/targets.mk and tools/checks.mk.
ACTIVITY_DIR = $(BUILD_ROOT)/activity
ACTIVITY_SEED = 1
ACTIVITY_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(PROJECT_ROOT)/designs/sgu_top.json"))["clocks"][0]["period_ns"])')
ACTIVITY_STAMP := $(call stamp,activity,$(PROJECT_ROOT)/tb/sgu_tb.sv $(PROJECT_ROOT)/designs/sgu_top.json $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/macros/*.sv))
POWER_GROUPS_STAMP := $(call stamp,power-groups,$(PROJECT_ROOT)/scripts/power_groups.tcl $(PROJECT_ROOT)/scripts/power_groups.py)

sgu_partition_DENSITY_ARGS = --bin 1 --zoom 4
sgu_partition_ACTIVITY_NETLIST = $(sgu_partition_RESULTS)/6_final.v
sgu_partition_ACTIVITY_SCOPE = sgu_tb.dut.u_partition0
sgu_partition_LAYOUT = $(sgu_partition_RESULTS)
sgu_partition_POWER_LIBS = $(call asap7_libs,TT) $(sgu_partition_SRAM_LIBS)

sgu_top_DENSITY_ARGS = --bin 2 --zoom 2
sgu_top_ACTIVITY_NETLIST = $(sgu_top_ECO)/6_final.v
sgu_top_ACTIVITY_SCOPE = sgu_tb.dut
sgu_top_LAYOUT = $(sgu_top_ECO)
sgu_top_POWER_LIBS = $(call asap7_libs,TT) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_TYPICAL_LIB)

# A module bound into the bench names the dump and its scope, since the bench writes no files.
define activity_dump
module activity_dump;
  string path;
  initial begin
    if (!$$value$$plusargs("activity_vcd=%s", path))
      $$fatal(1, "activity_dump: no +activity_vcd");
    $$dumpfile(path);
    $$dumpvars(2, $(1));
  end
endmodule
bind sgu_tb activity_dump activity_dump();
endef

# Simulation files: the kit's cells, the SRAM models, the level's netlist, the RTL of every
# other module, the bench and the dump
activity_files = $(PYTHON) -c 'import json, sys; from pathlib import Path; \
  sys.path.insert(0, "$(PROJECT_ROOT)/scripts"); from scan_shift import cell_models; \
  design = json.load(open("$(PROJECT_ROOT)/designs/sgu_top.json")); \
  sources = [f"$(PROJECT_ROOT)/{name}" for name in design["files"] + design["bench"]["files"] if name != "rtl/$(1).sv"]; \
  print("\n".join(["-nospecify"] + [f"-v {path}" for path in cell_models(Path("$(2)/cells"))] \
    + sorted(str(path) for path in Path("$(PROJECT_ROOT)/rtl/macros").glob("*.sv")) + ["$(3)"] + sources + ["dump.sv"]))'

# $(1) is the level.
define activity_rules
$(ACTIVITY_DIR)/$(1)/power_virus.vcd: export ACTIVITY_DUMP = $$(call activity_dump,$$($(1)_ACTIVITY_SCOPE))
$(ACTIVITY_DIR)/$(1)/power_virus.vcd: $$($(1)_ACTIVITY_NETLIST) $(ACTIVITY_STAMP)
	rm -rf $$(@D) && mkdir -p $$(@D)
	printf '%s\n' "$$$$ACTIVITY_DUMP" > $$(@D)/dump.sv
	$$(call activity_files,$(1),$$(@D),$$<) > $$(@D)/files.f
	cd $$(@D) && $(SIM_BOUNDED_CMD) -f files.f --top sgu_tb --seed $(ACTIVITY_SEED) \
	  +test=power_virus +period_ns=$(ACTIVITY_PERIOD_NS) +activity_vcd=power_virus.vcd.new > sim.log 2>&1 \
	  || (tail -n 20 $$(@D)/sim.log; exit 1)
	grep -E "^(test|power virus|FIGURE|BENCH)" $$(@D)/sim.log
	grep -qx "BENCH PASS" $$(@D)/sim.log && ! grep -q "BENCH FAIL" $$(@D)/sim.log \
	  || { echo "$$(@D)/sim.log: the bench did not pass"; exit 1; }
	mv $$(@D)/power_virus.vcd.new $$@

# Power at the typical corner by group, from the layout, its parasitics and the activity
$(ACTIVITY_DIR)/$(1)/groups.json: $(ACTIVITY_DIR)/$(1)/power_virus.vcd $(POWER_GROUPS_STAMP)
	env LIB_FILES="$$($(1)_POWER_LIBS)" ODB_FILE=$$($(1)_LAYOUT)/6_final.odb SPEF_FILE=$$($(1)_LAYOUT)/6_final.spef \
	  SDC_FILES="$$($(1)_SDC)" VCD_FILE=$$< VCD_SCOPE=$$(subst .,/,$$($(1)_ACTIVITY_SCOPE)) OUT_DIR=$$(@D) \
	  $(STA_BOUNDED_CMD) $(PROJECT_ROOT)/scripts/power_groups.tcl > $$(@D)/power.log 2>&1 \
	  || (tail -n 20 $$(@D)/power.log; exit 1)
	grep -q "^power groups: tables written" $$(@D)/power.log || { echo "$$(@D)/power.log: no tables"; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/scripts/power_groups.py --level $(1) --folder $$(@D) \
	  --period-ns $(ACTIVITY_PERIOD_NS) $$(POWER_GROUPS_ARGS) --json $$@

# Power per area over the die
$(PROJECT_ROOT)/runs/$(1).power_density.png: $(ACTIVITY_DIR)/$(1)/groups.json $(PROJECT_ROOT)/scripts/power_density.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/power_density.py --folder $(ACTIVITY_DIR)/$(1) --level $(1) $$($(1)_DENSITY_ARGS) --png $$@

.PHONY: activity-$(1) power-groups-$(1) power-density-$(1)
activity-$(1): $(ACTIVITY_DIR)/$(1)/power_virus.vcd
power-groups-$(1): $(ACTIVITY_DIR)/$(1)/groups.json
power-density-$(1): $(PROJECT_ROOT)/runs/$(1).power_density.png
endef

$(eval $(call activity_rules,sgu_partition))
$(eval $(call activity_rules,sgu_top))

# The top counts each partition at the partition's own power, as sign-off does.
$(ACTIVITY_DIR)/sgu_top/groups.json: $(ACTIVITY_DIR)/sgu_partition/groups.json
$(ACTIVITY_DIR)/sgu_top/groups.json: POWER_GROUPS_ARGS = --block sgu_partition=$(ACTIVITY_DIR)/sgu_partition/groups.json

.PHONY: activity power-groups power-density
activity: activity-sgu_partition activity-sgu_top
power-groups: power-groups-sgu_partition power-groups-sgu_top
power-density: power-density-sgu_partition power-density-sgu_top

# IR HOT SPOTS
# From the pin voltages of each level's last sign-off run, which must list none. The check must
# also fail on a copy of the top's VDD file with a cluster of pins in the east spine, away from
# today's spots, raised to 90% of the top's limit (1.800%).
SIGNOFF_RUNS ?= $(PROJECT_ROOT)/build/signoff
sgu_partition_FINAL_DEF = $(sgu_partition_WORK)/6_final.def
sgu_top_FINAL_DEF = $(sgu_top_ECO)/6_final.def
hot_spots = $(PYTHON) $(PROJECT_ROOT)/scripts/ir_hot_spots.py --level $(1) --def $($(1)_FINAL_DEF)

.PHONY: ir-hot-spots ir-hot-spots-sgu_partition ir-hot-spots-sgu_top ir-hot-spots-fault
ir-hot-spots: ir-hot-spots-sgu_partition ir-hot-spots-sgu_top ir-hot-spots-fault

ir-hot-spots-sgu_partition ir-hot-spots-sgu_top: ir-hot-spots-%:
	$(call hot_spots,$*) --voltages $(SIGNOFF_RUNS)/$*/ir/VDD.voltage.csv $(SIGNOFF_RUNS)/$*/ir/VSS.voltage.csv

HOT_SPOT_FAULT = $(ACTIVITY_DIR)/hot_spot_fault
ir-hot-spots-fault:
	rm -rf $(HOT_SPOT_FAULT) && mkdir -p $(HOT_SPOT_FAULT)
	$(call hot_spots,sgu_top) --voltages $(SIGNOFF_RUNS)/sgu_top/ir/VDD.voltage.csv \
	  --bad-copy $(HOT_SPOT_FAULT)/VDD.voltage.csv --at 240 120
	if $(call hot_spots,sgu_top) --voltages $(HOT_SPOT_FAULT)/VDD.voltage.csv > $(HOT_SPOT_FAULT)/check.log; then \
	  echo "hot spot check passed a raised cluster"; exit 1; fi
	grep -E "^HOT SPOT sgu_top VDD .* worst 1\.800%" $(HOT_SPOT_FAULT)/check.log

# IR MAPS
# Each rail's worst drop from the same pin voltages, red at the level's limit. Macro pins are
# drawn larger, as they are few.
sgu_partition_MAP_ARGS = --bin 0.5 --zoom 2 --macro u_bank
sgu_top_MAP_ARGS = --bin 1 --zoom 2 --macro u_partition --macro u_request_queue
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' $(PROJECT_ROOT)/signoff/$(1).limits.toml)
die_size = $(shell awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $($(1)_FINAL_DEF))

.PHONY: ir-maps
ir-maps:
	for level in sgu_partition sgu_top; do \
	  case $$level in sgu_partition) size="$(call die_size,sgu_partition)"; limit=$(call ir_limit,sgu_partition); args="$(sgu_partition_MAP_ARGS)";; \
	    *) size="$(call die_size,sgu_top)"; limit=$(call ir_limit,sgu_top); args="$(sgu_top_MAP_ARGS)";; esac; \
	  set -- $$size; [ -n "$$2" ] && [ -n "$$limit" ] || { echo "ir-maps: no die or limit for $$level"; exit 1; }; \
	  for net in VDD VSS; do \
	    $(PYTHON) $(PROJECT_ROOT)/scripts/ir_map.py $(SIGNOFF_RUNS)/$$level/ir/$$net.voltage.csv --net $$net \
	      --width $$1 --height $$2 --scale-pct $$limit --limit-pct $$limit $$args \
	      --png $(PROJECT_ROOT)/runs/$$level.ir_$$net.png || exit 1; \
	  done; \
	done

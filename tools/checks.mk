# PROJECT CHECKS
# The project's own checks on each level's final netlist: scan shift and four-state
# simulation, flat timing across the hierarchy, and port register skew. Each target runs its
# check, and the partition's also shows it failing on a bad input made in build/checks.
# Included after flow/flow.mk and flow/sgu_top/targets.mk.

CHECK_THREADS ?= 3
CHECKS_DIR = $(BUILD_ROOT)/checks
STA_CMD = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)

CHECK_SRAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

# The top's final layout is the hold ECO's (flow variant eco).
sgu_partition_CHECK_RESULTS = $(sgu_partition_RESULTS)
sgu_top_CHECK_RESULTS = $(sgu_top_WORK)/results/asap7/sgu_top/eco
sgu_partition_CHECK_NETLISTS = $(sgu_partition_RESULTS)/6_final.v
sgu_partition_CHECK_BLOCKS =
sgu_partition_CHECK_COPIES = 0
sgu_partition_SKEW_PORTS = rst_n slot_* credit_return* event_bank_stall
sgu_top_CHECK_NETLISTS = $(sgu_top_CHECK_RESULTS)/6_final.v $(sgu_partition_RESULTS)/6_final.v
sgu_top_CHECK_BLOCKS = sgu_partition $(sgu_partition_RESULTS)/6_final.spef
sgu_top_CHECK_COPIES = 4
sgu_top_SKEW_PORTS = req_* ret_*

# $(call timing_env,LEVEL) sets all but MODE and CORNER for flat_timing.tcl and port_skew.tcl.
timing_env = env SLOW_LIB_FILES="$(call asap7_libs,SS) $(CHECK_SRAM_LIBS)" \
  FAST_LIB_FILES="$(call asap7_libs,FF) $(CHECK_SRAM_LIBS)" \
  NETLISTS="$($(1)_CHECK_NETLISTS)" LEVEL=$(1) SPEF=$($(1)_CHECK_RESULTS)/6_final.spef \
  BLOCK_SPEFS="$($(1)_CHECK_BLOCKS)" BLOCK_COPIES=$($(1)_CHECK_COPIES) SDC_FILES="$($(1)_SDC)"

define check_rules
.PHONY: scan-shift-$(1) four-state-$(1) flat-timing-$(1) port-skew-$(1)

scan-shift-$(1): $$($(1)_CHECK_NETLISTS)
	SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/scan_shift.py --level $(1) --netlist $$($(1)_CHECK_NETLISTS) \
	  --out $(CHECKS_DIR)/scan_shift-$(1)

four-state-$(1): $$($(1)_CHECK_NETLISTS)
	SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/four_state.py --level $(1) --netlist $$($(1)_CHECK_NETLISTS) \
	  --cycles 1500 --out $(CHECKS_DIR)/four_state-$(1)

# Setup at the slow corner, hold at both, in each mode. Every session runs before the verdict.
flat-timing-$(1): $$($(1)_CHECK_NETLISTS)
	mkdir -p $(CHECKS_DIR)/flat_timing-$(1)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  log=$(CHECKS_DIR)/flat_timing-$(1)/$$$$mode-$$$$corner.log; \
	  $(call timing_env,$(1)) MODE=$$$$mode CORNER=$$$$corner $(STA_CMD) scripts/flat_timing.tcl > $$$$log 2>&1 || status=1; \
	  grep -E "^(flat timing|FLAT TIMING|FAIL|Error)" $$$$log || { echo "$$$$log: no result"; status=1; }; \
	done; done; exit $$$$status

port-skew-$(1): $$($(1)_CHECK_NETLISTS)
	mkdir -p $(CHECKS_DIR)/port_skew-$(1)
	status=0; for corner in slow fast; do \
	  log=$(CHECKS_DIR)/port_skew-$(1)/$$$$corner.log; \
	  $(call timing_env,$(1)) MODE=func CORNER=$$$$corner PORT_CLOCK=clk PORTS="$($(1)_SKEW_PORTS)" \
	    $(STA_CMD) scripts/port_skew.tcl > $$$$log 2>&1 || status=1; \
	  grep -E "^(insertion delay|port register|PORT SKEW|FAIL|Error)" $$$$log || { echo "$$$$log: no result"; status=1; }; \
	done; exit $$$$status
endef

$(eval $(call check_rules,sgu_partition))
$(eval $(call check_rules,sgu_top))

.PHONY: flat-timing check-faults
flat-timing: flat-timing-sgu_top

# FAULT CASES
# Each check must fail on its bad input: a scan chain cut at its middle flop, a queue entry's
# valid bit without its reset, a clock of 700 ps, the top without its partitions' parasitics,
# and a port register whose clock comes about 100 ps late.
FAULTS_DIR = $(CHECKS_DIR)/faults
check-faults: $(sgu_partition_CHECK_NETLISTS) scan-shift-sgu_partition
	rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR)
	$(PYTHON) scripts/scan_shift.py --level sgu_partition --netlist $(sgu_partition_CHECK_NETLISTS) \
	  --out $(FAULTS_DIR)/scan_cut --cut 3
	if SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/scan_shift.py --level sgu_partition --netlist $(FAULTS_DIR)/scan_cut/cut.v \
	  --out $(FAULTS_DIR)/scan_trace > $(FAULTS_DIR)/scan_trace.log 2>&1; then \
	  echo "scan shift passed a cut chain"; exit 1; fi
	grep "the chain is cut" $(FAULTS_DIR)/scan_trace.log
	if SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/scan_shift.py --level sgu_partition --netlist $(FAULTS_DIR)/scan_cut/cut.v \
	  --chains $(CHECKS_DIR)/scan_shift-sgu_partition/chains.txt --out $(FAULTS_DIR)/scan_sim > $(FAULTS_DIR)/scan_sim.log 2>&1; then \
	  echo "scan shift simulation passed a cut chain"; exit 1; fi
	grep "SCAN SHIFT FAIL" $(FAULTS_DIR)/scan_sim.log
	$(PYTHON) scripts/four_state.py --level sgu_partition --netlist $(sgu_partition_CHECK_NETLISTS) \
	  --out $(FAULTS_DIR)/reset_cut --cut-reset 'u_bank0.u_queue.entry_valid[0]'
	if SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/four_state.py --level sgu_partition --netlist $(FAULTS_DIR)/reset_cut/cut_reset.v \
	  --out $(FAULTS_DIR)/reset_sim > $(FAULTS_DIR)/reset_sim.log 2>&1; then \
	  echo "four-state simulation passed a register without reset"; exit 1; fi
	grep "FOUR STATE FAIL" $(FAULTS_DIR)/reset_sim.log
	sed 's/set clk_period 943/set clk_period 700/' $(PROJECT_ROOT)/constraints/sgu_partition.sdc > $(FAULTS_DIR)/short_clock.sdc
	if $(call timing_env,sgu_partition) SDC_FILES="$(FAULTS_DIR)/short_clock.sdc $(PROJECT_ROOT)/constraints/sgu_partition.scan.sdc" \
	  MODE=func CORNER=slow $(STA_CMD) scripts/flat_timing.tcl > $(FAULTS_DIR)/short_clock.log 2>&1; then \
	  echo "flat timing passed a 700 ps clock"; exit 1; fi
	grep "FLAT TIMING FAIL: setup" $(FAULTS_DIR)/short_clock.log
	if $(call timing_env,sgu_partition) PORT_CLOCK=clk PORTS="$(sgu_partition_SKEW_PORTS)" MODE=func CORNER=slow \
	  NETLIST_EDITS=$(PROJECT_ROOT)/tests/cases/late_port_register.tcl \
	  $(STA_CMD) scripts/port_skew.tcl > $(FAULTS_DIR)/late_register.log 2>&1; then \
	  echo "port skew passed a late port register"; exit 1; fi
	grep "PORT SKEW FAIL" $(FAULTS_DIR)/late_register.log
	if [ -f $(sgu_top_RESULTS)/6_final.v ]; then \
	  if $(call timing_env,sgu_top) BLOCK_SPEFS= MODE=func CORNER=slow $(STA_CMD) scripts/flat_timing.tcl \
	    > $(FAULTS_DIR)/no_block_spef.log 2>&1; then echo "flat timing passed partitions without parasitics"; exit 1; fi; \
	  grep "FLAT TIMING FAIL" $(FAULTS_DIR)/no_block_spef.log; \
	else echo "no top netlist: the missing-parasitics case is not run"; exit 1; fi
	@echo "check-faults: every check failed on its bad input"

# HOLD FIX CELLS
# The top's hold-fix cells by the class of path each one fixes, from the final database and the
# database before the hold ECO. Release 1.2's top had 6,821 (run h01); Release 1.4 allows half.
# The count must also fail on a list cut short.
HOLD_FIX_MAX ?= 3410
HOLD_FIX_DIR = $(CHECKS_DIR)/hold_fix
.PHONY: hold-fix-count
hold-fix-count:
	rm -rf $(HOLD_FIX_DIR) && mkdir -p $(HOLD_FIX_DIR)
	env LIB_FILES="$(call asap7_libs,FF) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_FAST_LIB)" \
	  ODB_FILE=$(sgu_top_CHECK_RESULTS)/6_final.odb BEFORE_ODB_FILE=$(sgu_top_RESULTS)/6_final.odb \
	  SPEF=$(sgu_top_CHECK_RESULTS)/6_final.spef SDC_FILES="$(sgu_top_SDC)" CSV_FILE=$(HOLD_FIX_DIR)/hold_fix.csv \
	  $(STA_CMD) scripts/hold_fix_count.tcl > $(HOLD_FIX_DIR)/hold_fix.log 2>&1 \
	  || (tail -n 20 $(HOLD_FIX_DIR)/hold_fix.log; exit 1)
	$(PYTHON) scripts/hold_fix_count.py --csv $(HOLD_FIX_DIR)/hold_fix.csv --log $(HOLD_FIX_DIR)/hold_fix.log \
	  --max $(HOLD_FIX_MAX) --report $(HOLD_FIX_DIR)/hold_fix.rpt
	head -c 300000 $(HOLD_FIX_DIR)/hold_fix.csv > $(HOLD_FIX_DIR)/cut.csv
	if $(PYTHON) scripts/hold_fix_count.py --csv $(HOLD_FIX_DIR)/cut.csv --log $(HOLD_FIX_DIR)/hold_fix.log \
	  --max $(HOLD_FIX_MAX) > $(HOLD_FIX_DIR)/cut.log 2>&1; then \
	  echo "hold fix count passed a list cut short"; exit 1; fi
	grep "HOLD FIX COUNT FAIL" $(HOLD_FIX_DIR)/cut.log

# GLOBAL ROUTE OF THE FINAL TOP
# The router's own overflow figure for the top's final netlist, after the hold ECO's
# incremental route. The settings are those of the platform's global route. It must fail on the
# placed database, which has no wires to set aside.
GLOBAL_ROUTE_CHECK_DIR = $(CHECKS_DIR)/global_route
.PHONY: global-route-check
global-route-check:
	rm -rf $(GLOBAL_ROUTE_CHECK_DIR) && mkdir -p $(GLOBAL_ROUTE_CHECK_DIR)
	env ODB_FILE=$(sgu_top_CHECK_RESULTS)/6_final.odb MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
	  MAX_ROUTING_LAYER=M7 LAYER_ADJUSTMENT=0.25 REPORT_FILE=$(GLOBAL_ROUTE_CHECK_DIR)/congestion.rpt \
	  $(STA_CMD) scripts/global_route_check.tcl > $(GLOBAL_ROUTE_CHECK_DIR)/route.log 2>&1 \
	  || (tail -n 20 $(GLOBAL_ROUTE_CHECK_DIR)/route.log; exit 1)
	grep -q "^global route check: finished" $(GLOBAL_ROUTE_CHECK_DIR)/route.log
	grep -E "Routed nets: [1-9]" $(GLOBAL_ROUTE_CHECK_DIR)/route.log
	sed -n '/Final congestion report/,/^Total/p' $(GLOBAL_ROUTE_CHECK_DIR)/route.log
	if env ODB_FILE=$(sgu_top_RESULTS)/3_place.odb MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  LAYER_ADJUSTMENT=0.25 REPORT_FILE=$(GLOBAL_ROUTE_CHECK_DIR)/unrouted.rpt \
	  $(STA_CMD) scripts/global_route_check.tcl > $(GLOBAL_ROUTE_CHECK_DIR)/unrouted.log 2>&1; then \
	  echo "global route check passed a database without wires"; exit 1; fi
	grep "FAIL, no routed net" $(GLOBAL_ROUTE_CHECK_DIR)/unrouted.log

# SPARE CELLS
# The spares of each level's final layout: connections, scan chains, distance from the logic,
# the revision ties at the top, and the spares' power at the typical corner. The revision check
# must fail on the partition, which has no ID register. Islands are placed within 20 um of
# every logic cell after global placement; the tree, repair and legalization move cells, and
# the distance is taken from the island's middle, so the final layout is held to 35 um.
SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
SPARE_FINAL_DISTANCE = 35
spare_setting = $(shell sed -n 's/^export $(2) = //p' $(FLOW_DIR)/$(1)/config.mk)
spare_check_env = env ODB_FILE=$(2) PROJECT_FLOW=$(FLOW_DIR) SDC_FILES="$($(1)_SDC)" \
  TYPICAL_LIB_FILES="$(call asap7_libs,TT) $(CHECK_SRAM_LIBS) $(3)" \
  SPARE_MAX_DISTANCE=$(SPARE_FINAL_DISTANCE) \
  REVISION_TIES=$(if $(call spare_setting,$(1),REVISION_TIES),1,0) REVISION_PARTNER_DISTANCE=3

.PHONY: spare-check spare-check-fault
spare-check:
	mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_check_env,sgu_partition,$(sgu_partition_RESULTS)/6_final.odb,) \
	  POWER_FILE=$(SPARE_CHECK_DIR)/sgu_partition.power.json \
	  $(STA_CMD) scripts/spare_check.tcl > $(SPARE_CHECK_DIR)/sgu_partition.log 2>&1 \
	  || (tail -n 30 $(SPARE_CHECK_DIR)/sgu_partition.log; exit 1)
	$(call spare_check_env,sgu_top,$(sgu_top_CHECK_RESULTS)/6_final.odb,$(sgu_top_PARTITION_TYPICAL_LIB)) \
	  POWER_FILE=$(SPARE_CHECK_DIR)/sgu_top.power.json \
	  $(STA_CMD) scripts/spare_check.tcl > $(SPARE_CHECK_DIR)/sgu_top.log 2>&1 \
	  || (tail -n 30 $(SPARE_CHECK_DIR)/sgu_top.log; exit 1)
	for level in sgu_partition sgu_top; do \
	  grep -E "^(revision|spare)" $(SPARE_CHECK_DIR)/$$level.log; \
	  $(PYTHON) scripts/spare_power.py $(SPARE_CHECK_DIR)/$$level.power.json || exit 1; \
	done

spare-check-fault:
	mkdir -p $(SPARE_CHECK_DIR)
	if $(call spare_check_env,sgu_top,$(sgu_partition_RESULTS)/6_final.odb,) \
	  POWER_FILE=$(SPARE_CHECK_DIR)/fault.power.json \
	  $(STA_CMD) scripts/spare_check.tcl > $(SPARE_CHECK_DIR)/fault.log 2>&1; then \
	  echo "spare check found revision ties in the partition"; exit 1; fi
	grep "found 0 revision bits" $(SPARE_CHECK_DIR)/fault.log

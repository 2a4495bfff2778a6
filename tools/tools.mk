TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 6

# SYNTHESIS
# The script reads SYNTH_TOP, SYNTH_FILES, SYNTH_LIBRARY_DIRS, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_DONT_USE, SYNTH_SDC, SYNTH_STAGES, SYNTH_REPORTS and SYNTH_NETLIST from the environment.
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# PLACE AND ROUTE
# The stock flow runs every stage in this executable, hooks included.
PNR_EXE = $(LAYPNR)
PNR_CMD = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# The tree builder's own option that bounds clock skew. Its value is a flow setting, in the
# level's config.mk.
PNR_CTS_SKEW_OPTION = -max_skew

# SIMULATION
SIM_CMD = $(POPPY) sim
VERILATE_CMD = $(POPPY) verilate

# EQUIVALENCE
# $(call equivalence_job,FOLDER,TOP,RTL,RTL_DIRS,LIBS,NETLIST,STAGES,CLOCKS,CONSTANTS,REMOVED_PORTS)
# proves NETLIST equal to the RTL in FOLDER, a real path. The job is filled in from
# tools/eqcheck/scan_netlist.yaml. CONSTANTS are NAME:VALUE words. Outputs that the RTL ties
# and the layout rewires (scan outputs) are taken off both sides. Only exit 0 passes.
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach lib,$(5),--lib $(lib)) \
	  $(foreach port,$(10),--remove-port $(port)) \
	  $(foreach dir,$(4),-y $(dir)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	$(PYTHON) $(TOOLS_DIR)/eqcheck/strip_ports.py $(6) $(1)/in/net.v $(10)
	cp -r $(7) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' \
	    -e 's|@LIBS@|$(call comma_list,$(5))|g' \
	    -e 's|@CLOCKS@|$(call comma_list,$(8))|g' \
	    -e 's|@CONSTANTS@|$(subst :,: ,$(call comma_list,$(9)))|g' \
	    -e 's|@THREADS@|$(THREADS)|g' \
	    $(TOOLS_DIR)/eqcheck/scan_netlist.yaml > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 20 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
empty :=
space := $(empty) $(empty)
comma := ,
comma_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
PYTHON ?= python3

# BOUNDED RUNS
# Simulation and timing runs that share the machine with other work keep to a set number of
# threads (the activity and power steps of flow/activity.mk).
BOUNDED_THREADS ?= 4
SIM_BOUNDED_CMD = $(POPPY) sim --threads $(BOUNDED_THREADS) --build-threads $(BOUNDED_THREADS)
STA_BOUNDED_CMD = $(LAYPNR) -exit -no_splash -threads $(BOUNDED_THREADS)

# Tools of the layout flow

SYNTHESIS := /usr/local/bin/gatesyn
LAYOUT := /usr/local/bin/laypnr
FLOW_THREADS := 8

# Timing repair settings
# The area allowed for 1% of the period, and the effort (tools/repair_settings.tcl)
LAYOUT_AREA_PER_PERIOD ?= 15
LAYOUT_EFFORT ?= high
REPAIR_SETTINGS := $(abspath tools/repair_settings.tcl)

# Repair of the routed database in the ECO stage (tools/routed_repair.tcl):
# rounds, and the setup slack in ps to aim for
ROUTED_REPAIR := $(abspath tools/routed_repair.tcl)
ROUTED_REPAIR_ROUNDS ?= 3
ROUTED_SETUP_MARGIN ?= 5

# Run a synthesis script
SYNTHESIS_RUN = $(SYNTHESIS) --run-record $(1).run.json $(2)

# Run a layout script, in batch
LAYOUT_RUN = $(LAYOUT) -no_init -threads $(FLOW_THREADS) -exit $(1)

# Run the stock flow's make, with the layout tool in place of OpenROAD.
# DONT_USE_CELLS goes on the command line, since the platform sets it
# after the design's configuration is read.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYOUT) \
  NUM_CORES=$(FLOW_THREADS) \
  REPAIR_SETTINGS_TCL=$(REPAIR_SETTINGS) \
  LAYOUT_AREA_PER_PERIOD=$(LAYOUT_AREA_PER_PERIOD) \
  LAYOUT_EFFORT=$(LAYOUT_EFFORT) \
  ROUTED_REPAIR_TCL=$(ROUTED_REPAIR) \
  ROUTED_REPAIR_ROUNDS=$(ROUTED_REPAIR_ROUNDS) \
  ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Tools of the layout flow

SYNTHESIS := /usr/local/bin/gatesyn
LAYOUT := /usr/local/bin/laypnr
FLOW_THREADS := 8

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
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Canastero-DSM build

include tools/flow.mk
include ci.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DEFAULT_GOAL := place

DESIGN := canastero_dsm
NUM_BANDS ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/flow.sdc
MODE_SDCS ?= rate_a:constraints/rate_a.sdc rate_b:constraints/rate_b.sdc
CONSTRAINT_FILES ?= $(sort $(wildcard constraints/*))

FLOW_OUT := build/flow
FLOW_WORK := $(FLOW_OUT)/orfs
STAMPS := $(FLOW_OUT)/stamps
LOGS := $(FLOW_OUT)/logs
ORFS_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
MACRO_NAMES := fakeram_256x64 fakeram7_64x256 fakeram_256x128
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

ORFS := $(ORFS_MAKE) SDC_FILE=$(abspath $(FLOW_SDC))

FLOORPLAN_HOOKS := flow/config.mk flow/parasitics.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_HOOKS := flow/config.mk flow/parasitics.tcl flow/regions.tcl flow/obs_band.tcl flow/place_repair.tcl

# Key a stage on the content of its inputs and on the key of the stage before it
stage_key = cat $(1) | { cat; echo "$(2)"; } | sha256sum | cut -d' ' -f1

# Skip a stage whose key and result are unchanged
define check_stage
@key=$$($(call stage_key,$(2),$(3)))
if [ -f $(4) ] && [ "$$key" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then
  echo "$(1): up to date"
  exit 0
fi
rm -f $(STAMPS)/$(1)
mkdir -p $(STAMPS) $(LOGS)
echo "$(1): building"
SECONDS=0
endef

# Record the key and the run time of a stage
define close_stage
echo "$$key" > $(STAMPS)/$(1)
echo "$(1) $$SECONDS s" | tee $(LOGS)/$(1).time
endef

# Write a DEF of a stage's database
define write_def
ODB_FILE=$(abspath $(ORFS_RESULTS))/$(1).odb DEF_FILE=$(abspath $(FLOW_OUT))/$(DESIGN).$(2).def \
  $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def_$(2)
endef

.PHONY: synth floorplan place-layout place cts route final signoff clean

synth:
	$(call check_stage,synth,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl tools/flow.mk Makefile,$(NUM_BANDS) $(RTL_FILES) $(FLOW_SDC),$(ORFS_RESULTS)/1_synth.odb)
	rm -rf $(FLOW_OUT)/synth $(ORFS_RESULTS)/1_*
	mkdir -p $(FLOW_OUT)/synth $(ORFS_RESULTS)
	DESIGN_NAME=$(DESIGN) NUM_BANDS=$(NUM_BANDS) RTL_FILES="$(abspath $(RTL_FILES))" \
	  SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_OUT_DIR=$(abspath $(FLOW_OUT))/synth \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  NUM_CORES=$(FLOW_THREADS) SYNTH_KEEP_MIN_SIZE=300 \
	  $(call SYNTHESIS_RUN,$(FLOW_OUT)/synth/synth,tools/synth.tcl) 2>&1 | tee $(LOGS)/synth.log
	cp $(FLOW_OUT)/synth/$(DESIGN).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth 2>&1 | tee -a $(LOGS)/synth.log
	$(call close_stage,synth)

floorplan: synth
	$(call check_stage,floorplan,$(STAMPS)/synth $(FLOORPLAN_HOOKS) tools/flow.mk,,$(ORFS_RESULTS)/2_floorplan.odb)
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS) do-floorplan 2>&1 | tee $(LOGS)/floorplan.log
	$(call write_def,2_floorplan,floorplan)
	$(call close_stage,floorplan)

place-layout: floorplan
	$(call check_stage,place-layout,$(STAMPS)/floorplan $(PLACE_HOOKS) tools/flow.mk,,$(ORFS_RESULTS)/3_place.odb)
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-place 2>&1 | tee $(LOGS)/place.log
	$(call write_def,3_place,place)
	$(call close_stage,place-layout)

place: place-layout
	$(call check_stage,place,$(STAMPS)/place-layout flow/report_place.tcl $(CONSTRAINT_FILES),$(MODE_SDCS),$(FLOW_OUT)/reports/place_summary.txt)
	rm -rf $(FLOW_OUT)/reports
	for mode in $(MODE_SDCS); do
	  REPORT_MODE=$${mode%%:*} REPORT_SDC=$(abspath $${mode#*:}) REPORT_ODB=$(abspath $(ORFS_RESULTS))/3_place.odb \
	    REPORT_DIR=$(abspath $(FLOW_OUT))/reports \
	    $(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=report_place_$${mode%%:*}
	done
	head -3 -q $(FLOW_OUT)/reports/place_*.txt | tee $(FLOW_OUT)/reports/place_summary.txt
	$(call close_stage,place)

cts route final signoff:
	@echo "$@: not built yet; the flow ends at placement"
	exit 1

clean:
	rm -rf $(FLOW_OUT)

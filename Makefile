# Canastero-DSM build

include tools/flow.mk
include ci.mk
include scripts/checks.mk
include tests/sim/sim.mk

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
PLACE_HOOKS := flow/config.mk flow/parasitics.tcl flow/regions.tcl flow/obs_band.tcl flow/place_repair.tcl \
  flow/scan_stitch.tcl flow/netlist_procs.tcl tools/repair_settings.tcl
CTS_HOOKS := flow/config_route.mk flow/parasitics.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/vt_recover.tcl flow/netlist_procs.tcl \
  flow/shift_hold.tcl tools/repair_settings.tcl
ROUTE_HOOKS := flow/config_route.mk flow/parasitics.tcl flow/route_layers.tcl flow/static_nets.tcl flow/route_finish.tcl
SHIFT_SDC ?= constraints/shift.sdc
STAGE_MODE_SDCS ?= $(MODE_SDCS) shift:$(SHIFT_SDC)
HANDOFF := $(FLOW_OUT)/handoff
GRT_OVERFLOW_ALLOWED ?= 0
FINAL_ROUTE ?= skew

# Useful skew on the routed database
# flow/skew.tcl gives registers whose setup slack is under SKEW_SETUP_BELOW ps a
# later clock from one buffer (SKEW_BUFFER) for each clock net, where their
# outgoing setup slack and the hold slack at their D pins both exceed SKEW_ROOM
# ps. A buffer whose registers' clock then arrives after SKEW_LATEST_ARRIVAL ps
# in the flow's estimate is made larger (SKEW_LARGER_BUFFERS) or taken out
# again. The bound keeps the insertion within its 380 ps limit, less the 15.0 ps
# by which rate_b came after rate_a in run N19 and the 16.5 ps by which N19's
# final rate_a insertion exceeded the bound.
SKEW_SETUP_BELOW ?= 10
SKEW_LATEST_ARRIVAL ?= 348
SKEW_LARGER_BUFFERS ?= BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SKEW_ROOM ?= 30
SKEW_BUFFER ?= BUFx4f_ASAP7_75t_L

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

.PHONY: synth floorplan place-layout place cts grt route eco skew final handoff views signoff clean

synth:
	$(call check_stage,synth,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl tools/flow.mk,$(NUM_BANDS) $(RTL_FILES) $(FLOW_SDC) $(MACRO_NAMES) $(FLOW_DONT_USE),$(ORFS_RESULTS)/1_synth.odb)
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
	cp $(ORFS_RESULTS)/scan_chains.txt $(FLOW_OUT)/scan_chains.txt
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

# Report timing in each mode, with the tree built, and the stage's figures
define report_stage
rm -rf $(FLOW_OUT)/reports/$(1)_* $(FLOW_OUT)/reports/$(1).spef
for mode in $(STAGE_MODE_SDCS); do
  REPORT_STAGE=$(1) REPORT_MODE=$${mode%%:*} REPORT_SDC=$(abspath $${mode#*:}) \
    REPORT_ODB=$(abspath $(ORFS_RESULTS))/$(2).odb REPORT_PARASITICS=$(3) \
    REPORT_SPEF=$(abspath $(FLOW_OUT))/reports/$(1).spef REPORT_DIR=$(abspath $(FLOW_OUT))/reports \
    $(ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(1)_$${mode%%:*}
done
head -4 -q $(FLOW_OUT)/reports/$(1)_*.txt | tee $(FLOW_OUT)/reports/$(1)_summary.txt
endef

cts: place
	$(call check_stage,cts,$(STAMPS)/place-layout $(CTS_HOOKS) tools/flow.mk $(CONSTRAINT_FILES),$(FLOW_SDC) $(STAGE_MODE_SDCS),$(ORFS_RESULTS)/4_cts.odb)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) FLOW_SDC_SOURCE=$(abspath $(FLOW_SDC)) do-cts 2>&1 | tee $(LOGS)/cts.log
	SHIFT_HOLD_ODB=$(abspath $(ORFS_RESULTS))/4_cts.odb SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=shift_hold 2>&1 | tee $(LOGS)/shift_hold.log
	$(call write_def,4_cts,cts)
	$(call report_stage,cts,4_cts,placement)
	$(call close_stage,cts)

grt: cts
	$(call check_stage,grt,$(STAMPS)/cts $(ROUTE_HOOKS) tools/flow.mk,,$(ORFS_RESULTS)/5_1_grt.odb)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_1_grt 2>&1 | tee $(LOGS)/grt.log
	mkdir -p $(FLOW_OUT)/reports
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/grt.log | tail -12 | tee $(FLOW_OUT)/reports/grt_congestion.txt
	overflow=$$(awk '/^Total/ {print $$NF}' $(FLOW_OUT)/reports/grt_congestion.txt | tail -1)
	echo "grt: overflow $${overflow:-unread} tracks, allowed $(GRT_OVERFLOW_ALLOWED)"
	test -n "$$overflow" && test "$$overflow" -le $(GRT_OVERFLOW_ALLOWED)
	$(call close_stage,grt)

route: grt
	$(call check_stage,route,$(STAMPS)/grt $(ROUTE_HOOKS) tools/flow.mk,,$(FLOW_OUT)/route/5_2_route.odb)
	rm -rf $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_* $(FLOW_OUT)/route
	$(ORFS) do-5_2_route 2>&1 | tee $(LOGS)/route.log
	mkdir -p $(FLOW_OUT)/route
	cp $(ORFS_RESULTS)/5_2_route.odb $(FLOW_OUT)/route/5_2_route.odb
	$(call write_def,5_2_route,route)
	$(call report_stage,route,5_2_route,extraction)
	$(call close_stage,route)

eco: route
	$(call check_stage,eco,$(STAMPS)/route flow/eco.tcl flow/route_layers.tcl flow/parasitics.tcl tools/flow.mk tools/repair_settings.tcl tools/routed_repair.tcl $(CONSTRAINT_FILES),$(FLOW_SDC) $(SHIFT_SDC),$(FLOW_OUT)/eco/5_2_route.odb)
	rm -rf $(FLOW_OUT)/eco
	mkdir -p $(FLOW_OUT)/eco $(FLOW_OUT)/reports
	ECO_INPUT=$(abspath $(FLOW_OUT))/route/5_2_route.odb ECO_OUTPUT=$(abspath $(FLOW_OUT))/eco/5_2_route.odb \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(SHIFT_SDC)) ECO_REPORT=$(abspath $(FLOW_OUT))/reports/eco.txt \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco 2>&1 | tee $(LOGS)/eco.log
	ODB_FILE=$(abspath $(FLOW_OUT))/eco/5_2_route.odb DEF_FILE=$(abspath $(FLOW_OUT))/$(DESIGN).eco.def \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def_eco
	$(call close_stage,eco)

skew: eco
	$(call check_stage,skew,$(STAMPS)/eco flow/skew.tcl flow/route_layers.tcl flow/parasitics.tcl flow/netlist_procs.tcl tools/flow.mk tools/repair_settings.tcl tools/routed_repair.tcl $(CONSTRAINT_FILES),$(FLOW_SDC) $(SHIFT_SDC) $(SKEW_SETUP_BELOW) $(SKEW_ROOM) $(SKEW_LATEST_ARRIVAL) $(SKEW_BUFFER) $(SKEW_LARGER_BUFFERS),$(FLOW_OUT)/skew/5_2_route.odb)
	rm -rf $(FLOW_OUT)/skew
	mkdir -p $(FLOW_OUT)/skew $(FLOW_OUT)/reports
	SKEW_INPUT=$(abspath $(FLOW_OUT))/eco/5_2_route.odb SKEW_OUTPUT=$(abspath $(FLOW_OUT))/skew/5_2_route.odb \
	  SKEW_SDC=$(abspath $(FLOW_SDC)) SKEW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) SKEW_REPORT=$(abspath $(FLOW_OUT))/reports/skew.txt \
	  SKEW_SETUP_BELOW=$(SKEW_SETUP_BELOW) SKEW_ROOM=$(SKEW_ROOM) SKEW_LATEST_ARRIVAL=$(SKEW_LATEST_ARRIVAL) SKEW_BUFFER=$(SKEW_BUFFER) SKEW_LARGER_BUFFERS="$(SKEW_LARGER_BUFFERS)" \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/skew.tcl) RUN_LOG_NAME_STEM=skew 2>&1 | tee $(LOGS)/skew.log
	ODB_FILE=$(abspath $(FLOW_OUT))/skew/5_2_route.odb DEF_FILE=$(abspath $(FLOW_OUT))/$(DESIGN).skew.def \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def_skew
	$(call close_stage,skew)

# Finish the database of the useful-skew stage (FINAL_ROUTE=skew), the ECO's
# (FINAL_ROUTE=eco) or the routed one (FINAL_ROUTE=route)
final: $(FINAL_ROUTE)
	$(call check_stage,final,$(STAMPS)/$(FINAL_ROUTE) tools/flow.mk,$(FINAL_ROUTE),$(ORFS_RESULTS)/6_final.gds)
	rm -f $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	cp $(FLOW_OUT)/$(FINAL_ROUTE)/5_2_route.odb $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish 2>&1 | tee $(LOGS)/final.log
	$(ORFS) do-gds 2>&1 | tee $(LOGS)/gds.log
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_OUT)/$(DESIGN).final.def
	$(call report_stage,final,6_final,$(abspath $(ORFS_RESULTS))/6_final.spef)
	$(call close_stage,final)

# Hand-off views of the final database: GDS, netlist, SPEF and Liberty at
# each corner, the abstract LEF and the SDC of each mode. The kit has one set
# of extraction rules (the platform's rcx_patterns.rules), so the SS and FF
# SPEF files hold the same extraction of the flow, and only the cells'
# Liberty differs between the corners. The stage fails on a view that names
# a tool of the version table in tools/README.rst, and records the checksums
# of the views that are not committed.
HANDOFF_CORNERS := slow:ss fast:ff
HANDOFF_ORFS_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base

# Run one step of flow/handoff.tcl
define handoff_step
HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_ODB=$(abspath $(ORFS_RESULTS))/6_final.odb \
  HANDOFF_DATABASE=$(ORFS_RESULTS)/6_final.odb HANDOFF_KEY=$$(cat $(STAMPS)/final) $(1) \
  $(ORFS) $(2) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$(3)
endef

handoff: final
	$(call check_stage,handoff,$(STAMPS)/final Makefile flow/handoff.tcl tools/README.rst $(CONSTRAINT_FILES),$(STAGE_MODE_SDCS) $(MODE_SDCS) $(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN).gds)
	rm -rf $(HANDOFF) $(HANDOFF_ORFS_LOGS)/handoff_* $(FLOW_OUT)/reports/handoff.txt
	mkdir -p $(HANDOFF) $(FLOW_OUT)/reports
	cp $(ORFS_RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	$(call handoff_step,HANDOFF_STEP=copy HANDOFF_SOURCE=$(abspath $(ORFS_RESULTS))/6_final.v \
	  HANDOFF_TARGET=$(abspath $(HANDOFF))/$(DESIGN).v HANDOFF_OPEN=// HANDOFF_CLOSE=,,netlist)
	for corner in $(HANDOFF_CORNERS); do
	  $(call handoff_step,HANDOFF_STEP=copy HANDOFF_SOURCE=$(abspath $(ORFS_RESULTS))/6_final.spef \
	    HANDOFF_TARGET=$(abspath $(HANDOFF))/$(DESIGN)_$${corner#*:}.spef HANDOFF_OPEN=// HANDOFF_CLOSE=,,spef_$${corner#*:})
	done
	for mode in $(STAGE_MODE_SDCS); do
	  $(call handoff_step,HANDOFF_STEP=sdc HANDOFF_MODE=$${mode%%:*} HANDOFF_SDC=$(abspath $${mode#*:}),,sdc_$${mode%%:*})
	done
	abstract=1
	for mode in $(MODE_SDCS); do
	  for corner in $(HANDOFF_CORNERS); do
	    $(call handoff_step,HANDOFF_STEP=views HANDOFF_MODE=$${mode%%:*} HANDOFF_CORNER_NAME=$${corner#*:} \
	      HANDOFF_SPEF=$(abspath $(HANDOFF))/$(DESIGN)_$${corner#*:}.spef HANDOFF_ABSTRACT=$$abstract,CORNERS=$${corner%%:*},views_$${mode%%:*}_$${corner#*:})
	    abstract=0
	  done
	done
	tools=$$(sed -n '/^Versions/,/^Steps/p' tools/README.rst | awk '/^=+ / {rule++; next} rule == 2 && NF {print $$1}')
	test $$(echo $$tools | wc -w) -ge 4
	found=$$(grep -l -a -i -E "$$(echo $$tools | tr ' ' '|')" $(HANDOFF)/$(DESIGN)* || true)
	if [ -n "$$found" ]; then
	  echo "handoff: FAIL views name a tool: $$found"
	  exit 1
	fi
	echo "handoff: no view names a tool of tools/README.rst"
	(cd $(HANDOFF) && sha256sum $(DESIGN).gds $(DESIGN).v $(DESIGN)_*.spef) > $(FLOW_OUT)/reports/handoff.txt
	echo >> $(FLOW_OUT)/reports/handoff.txt
	(cd $(HANDOFF) && ls -l $(DESIGN)*) >> $(FLOW_OUT)/reports/handoff.txt
	cat $(FLOW_OUT)/reports/handoff.txt
	$(call close_stage,handoff)

# Copy the committed kinds of view into views/: the abstract, the Liberty of
# each functional mode and corner, and the SDC of each mode
VIEW_FILES := $(DESIGN).lef \
  $(foreach mode,$(MODE_SDCS),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(firstword $(subst :, ,$(mode)))_$(lastword $(subst :, ,$(corner))).lib)) \
  $(foreach mode,$(STAGE_MODE_SDCS),$(DESIGN).$(firstword $(subst :, ,$(mode))).sdc)

views: handoff
	mkdir -p views
	for view in $(VIEW_FILES); do
	  cp $(HANDOFF)/$$view views/$$view
	done
	ls -l $(addprefix views/,$(VIEW_FILES))

# Run the whole sign-off and the project's checks on the hand-off views
# SIGNOFF_FLAGS passes options to the sign-off run, such as --release or --record.
SIGNOFF_FLAGS ?=
signoff: handoff
	status=0
	signoff run signoff/canastero_dsm.toml $(SIGNOFF_FLAGS) || status=$$?
	$(MAKE) --no-print-directory checks MIX_DEF=$(FLOW_OUT)/$(DESIGN).final.def \
	  TREE_DEF=$(FLOW_OUT)/$(DESIGN).final.def TREE_SPEF=$(HANDOFF)/$(DESIGN)_ss.spef || status=1
	exit $$status

clean:
	rm -rf $(FLOW_OUT)

# Project checks

CHECKS_OUT := build/scripts
TREE_DEF ?= $(FLOW_OUT)/$(DESIGN).cts.def
TREE_SPEF ?= none
TREE_MODES ?= rate_a rate_b
MIX_DEF ?= $(FLOW_OUT)/$(DESIGN).place.def
SCAN_NETLIST ?= $(FLOW_OUT)/handoff/$(DESIGN).v
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
POWER_DEF ?= $(FLOW_OUT)/$(DESIGN).final.def

CHECKS := check-clock-tree check-cell-mix check-latency check-scan-shift check-shift-exceptions \
  check-power-sources check-handoff-consumer check-handoff-route check-handoff-arcs

.PHONY: checks $(CHECKS) check-scripts-fail

# Run every project check, and fail on a miss that signoff/pending does not list
checks: $(CHECKS)

# Skew, insertion and port register arrivals after the clock tree
check-clock-tree:
	for mode in $(TREE_MODES); do
	  status=0
	  mkdir -p $(CHECKS_OUT)/clock_tree
	  CHECK_MODE=$$mode CHECK_DEF=$(TREE_DEF) CHECK_SPEF=$(TREE_SPEF) CHECK_OUT=$(CHECKS_OUT)/clock_tree \
	    openroad -no_init -no_splash -threads 4 -exit scripts/check_clock_tree.tcl \
	    | tee $(CHECKS_OUT)/clock_tree/$$mode.log || status=$$?
	  if [ $$status -eq 1 ]; then
	    python3 scripts/check_listed_figures.py clock_tree $(CHECKS_OUT)/clock_tree/$$mode.log
	  elif [ $$status -ne 0 ]; then
	    echo "check clock_tree could not run (status $$status)"
	    exit 1
	  fi
	done

# Utilization and SLVT share of the placed cells
check-cell-mix:
	status=0
	openroad -no_splash -threads 4 -exit -python scripts/check_cell_mix.py $(MIX_DEF) || status=$$?
	if [ $$status -ne 0 ]; then
	  scripts/listed_miss.sh cell_mix $$status
	fi

# Latency from sample to output and around the decision loop
check-latency:
	status=0
	python3 scripts/check_latency.py --out $(CHECKS_OUT)/latency $(RTL_FILES) || status=$$?
	if [ $$status -ne 0 ]; then
	  scripts/listed_miss.sh latency $$status
	fi

# Shift through every scan chain of the stitched netlist
check-scan-shift:
	status=0
	python3 scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_OUT)/scan_shift || status=$$?
	if [ $$status -ne 0 ]; then
	  scripts/listed_miss.sh scan_shift $$status
	fi

# Prove the shift mode's dropped hold checks, since each flop they end on takes its scan
# input while scan_en is held at 1
check-shift-exceptions:
	python3 scripts/check_shift_exceptions.py --sdc $(SHIFT_SDC) $(MIX_DEF)

# Supply feed points of the drop check against the final layout's straps
check-power-sources:
	python3 scripts/check_power_sources.py --config signoff/canastero_dsm.toml $(POWER_DEF)

# Place and time a consumer top from the committed views against the port budgets
check-handoff-consumer:
	status=0
	mkdir -p $(CHECKS_OUT)/handoff_consumer
	python3 scripts/check_handoff_consumer.py --views views --out $(CHECKS_OUT)/handoff_consumer \
	  | tee $(CHECKS_OUT)/handoff_consumer/check.log || status=$$?
	if [ $$status -eq 1 ]; then
	  python3 scripts/check_listed_figures.py handoff_consumer $(CHECKS_OUT)/handoff_consumer/check.log
	elif [ $$status -ne 0 ]; then
	  echo "check handoff_consumer could not run (status $$status)"
	  exit 1
	fi

# Route a consumer top to pins on every edge and layer of the committed abstract
check-handoff-route:
	status=0
	python3 scripts/check_handoff_route.py --lef views/$(DESIGN).lef --out $(CHECKS_OUT)/handoff_route || status=$$?
	if [ $$status -ne 0 ]; then
	  scripts/listed_miss.sh handoff_route $$status
	fi

# Compare port arcs of the built timing views with flat timing of the final layout
check-handoff-arcs:
	status=0
	python3 scripts/check_handoff_arcs.py --handoff $(FLOW_OUT)/handoff --out $(CHECKS_OUT)/handoff_arcs || status=$$?
	if [ $$status -ne 0 ]; then
	  scripts/listed_miss.sh handoff_arcs $$status
	fi

# See each check fail on a bad input
check-scripts-fail:
	tests/scripts/run_failing_inputs.sh

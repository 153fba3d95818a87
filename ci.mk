# Continuous integration checks

CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/canastero_dsm.toml
CI_STEPS := ci-model ci-bench ci-sim ci-flow ci-floorplan ci-slack ci-early ci-checks ci-equivalence
CI_SIM_TARGETS := sim-clock-mux sim-clock-mux-x sim-switch ci-sim-resets sim-powerup sim-powerup-mux \
  sim-switch-restart sim-stop-event sim-core-reset-axi sim-torn-word \
  sim-powerup-random sim-powerup-axi sim-capture-rearm sim-negative

.PHONY: ci $(CI_STEPS)

# Run every step
# Run the model, bench and simulations beside the flow, then the checks of the
# flow's databases beside each other, with each step's output in its own log.
ci:
	rm -rf $(CI_OUT)/logs
	mkdir -p $(CI_OUT)/logs
	run_lane() {
	  for step in "$$@"; do
	    echo "ci: $$step started"
	    SECONDS=0
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/logs/$$step.log 2>&1; then
	      echo "passed in $$SECONDS s" > $(CI_OUT)/logs/$$step.status
	    else
	      echo "FAILED in $$SECONDS s" > $(CI_OUT)/logs/$$step.status
	    fi
	    echo "ci: $$step $$(cat $(CI_OUT)/logs/$$step.status)"
	  done
	}
	run_lane ci-model ci-bench ci-sim &
	run_lane ci-flow ci-floorplan ci-slack &
	wait
	run_lane ci-early &
	run_lane ci-checks &
	run_lane ci-equivalence &
	wait
	passed=0
	failed=0
	for step in $(CI_STEPS); do
	  echo "ci: ---- $$step, last lines of $(CI_OUT)/logs/$$step.log"
	  tail -n 30 $(CI_OUT)/logs/$$step.log || true
	  if grep -q '^passed' $(CI_OUT)/logs/$$step.status 2>/dev/null; then
	    passed=$$((passed + 1))
	  else
	    failed=$$((failed + 1))
	  fi
	  echo "ci: $$step $$(cat $(CI_OUT)/logs/$$step.status 2>/dev/null || echo 'did not run')"
	done
	echo "$$passed passed, $$failed failed"
	test "$$failed" -eq 0

# Check the model
ci-model:
	python3 model/check_model.py
	python3 tests/gen_cases.py --check

# Check lock, design and bench
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

# Run the system simulations
ci-sim:
	$(MAKE) --no-print-directory $(CI_SIM_TARGETS) SIM_OUT=$(CI_OUT)/sim

# Run the reset runs seed by seed
ci-sim-resets:
	for seed in $(SIM_SEEDS); do
	  $(MAKE) --no-print-directory sim-resets SIM_SEEDS=$$seed
	done

# Route the layout
ci-flow:
	$(MAKE) --no-print-directory route

# Check floorplan and scan
ci-floorplan: ci-flow
	openroad -no_splash -exit -python scripts/check_floorplan.py $(FLOW_OUT)/$(DESIGN).place.def flow/config.mk
	openroad -no_splash -exit -python scripts/check_floorplan.py $(FLOW_OUT)/$(DESIGN).route.def flow/config.mk

# Check routed slack against its listed miss
# Only the mode and kind that the row routed_slack names may miss, and by no
# more than its figure, so the key alone passes nothing.
ci-slack: ci-flow
	python3 scripts/check_stage_slack.py --listed routed_slack $(FLOW_OUT)/reports/route_summary.txt

# Run the project's checks, and read back the committed views
ci-checks: ci-flow
	$(MAKE) --no-print-directory check-latency check-cell-mix check-shift-exceptions check-clock-tree check-power-sources \
	  check-handoff-consumer check-handoff-route MIX_DEF=$(FLOW_OUT)/$(DESIGN).route.def TREE_DEF=$(FLOW_OUT)/$(DESIGN).route.def \
	  TREE_SPEF=$(FLOW_OUT)/reports/route.spef POWER_DEF=$(FLOW_OUT)/$(DESIGN).route.def

# Check constraints and taps
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/$(DESIGN).place.def --out $(CI_OUT)/early

# Prove netlist equivalence
ci-equivalence: ci-flow
	status=0
	tools/equivalence.sh $(FLOW_OUT)/synth/$(DESIGN).v $(FLOW_OUT)/synth/stages $(CI_OUT)/equivalence || status=$$?
	if [ $$status -ne 0 ]; then
	  scripts/listed_miss.sh equivalence $$status
	fi

# Continuous integration checks

CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/canastero_dsm.toml
CI_STEPS := ci-model ci-bench ci-flow ci-floorplan ci-early ci-equivalence

.PHONY: ci $(CI_STEPS)

# Run every step, count the results and fail if any step failed
ci:
	mkdir -p $(CI_OUT)
	passed=0
	failed=0
	for step in $(CI_STEPS); do
	  echo "ci: $$step"
	  if $(MAKE) --no-print-directory $$step; then
	    passed=$$((passed + 1))
	    echo "ci: $$step passed"
	  else
	    failed=$$((failed + 1))
	    echo "ci: $$step FAILED"
	  fi
	done
	echo "$$passed passed, $$failed failed"
	test "$$failed" -eq 0

# Check the model against itself and its vectors
ci-model:
	python3 model/check_model.py
	python3 tests/gen_cases.py --check

# Check the lock, the design description and the testbench
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/bench

# Build the layout through placement
ci-flow:
	$(MAKE) --no-print-directory place

# Hold the placed design to the floorplan and scan targets
ci-floorplan: ci-flow
	openroad -no_splash -exit -python scripts/check_floorplan.py $(FLOW_OUT)/$(DESIGN).place.def flow/config.mk

# Check constraints and taps on the placed design
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/$(DESIGN).place.def --out $(CI_OUT)/early

# Prove the synthesized netlist equal to the RTL
ci-equivalence: ci-flow
	tools/equivalence.sh $(FLOW_OUT)/synth/$(DESIGN).v $(FLOW_OUT)/synth/stages $(CI_OUT)/equivalence || scripts/listed_miss.sh equivalence

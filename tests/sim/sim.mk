# System simulations

SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ifndef SIM_RUN
include tools/sim.mk
endif

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:

define sim_newline


endef

SIM_OUT ?= build/sysim
SIM_SOURCE ?= .
SIM_BENCH := $(SIM_SOURCE)/tb/dsm_reference_pkg.sv tests/sim/system_tb.sv
SIM_RTL := $(filter-out $(SIM_SOURCE)/rtl/clock_mux.sv,$(sort $(wildcard $(SIM_SOURCE)/rtl/*.sv))) \
  $(sort $(wildcard $(SIM_SOURCE)/tb/models/*.v))
SIM_SEEDS ?= 1 2
SIM_MUX_SEEDS ?= 1 2 3 4
SIM_START_SEEDS ?= $(shell seq 1 16)
SIM_FIRST_SETS ?= core axi fab core_axi core_fab axi_fab
SIM_FIRST_SEEDS ?= $(shell seq 1 8)
SIM_AXI_EARLY_SEEDS ?= $(shell seq 1 24)
SIM_AXI_HELD_SEEDS ?= $(shell seq 25 32)

# Write the file list $(1) of a run with clock mux source $(2)
define sim_files
mkdir -p $(dir $(1))
printf '%s\n' $(SIM_RTL) $(2) $(SIM_BENCH) > $(1)
endef

# Run the bench as run $(1) with clock mux source $(2) and options and plusargs $(3)
define sim_bench
$(call sim_files,$(SIM_OUT)/$(1)/files.f,$(2))
echo "sim: $(1)"
$(call SIM_RUN,$(SIM_OUT)/$(1),$(SIM_OUT)/$(1)/files.f,system_tb,$(3)) > $(SIM_OUT)/$(1)/run.log 2>&1 \
  || { tail -n 25 $(SIM_OUT)/$(1)/run.log; echo "sim: $(1) FAILED, see $(SIM_OUT)/$(1)/run.log"; exit 1; }
grep -E '^SIM PASS' $(SIM_OUT)/$(1)/run.log || { echo "sim: $(1) ended without its pass line"; exit 1; }
endef

# Run the bench on a bad input as run $(1) with clock mux source $(2) and options
# and plusargs $(4), and require that it fails on check $(3)
define sim_negative
$(call sim_files,$(SIM_OUT)/$(1)/files.f,$(2))
echo "sim: $(1), must fail on check $(3)"
tests/sim/expect_fail.sh $(3) $(SIM_OUT)/$(1)/run.log \
  $(call SIM_RUN,$(SIM_OUT)/$(1),$(SIM_OUT)/$(1)/files.f,system_tb,$(4))
endef

SIM_GOOD_MUX := $(SIM_SOURCE)/rtl/clock_mux.sv

SIM_TARGETS := sim-clock-mux sim-clock-mux-x sim-switch sim-resets sim-powerup sim-powerup-mux sim-powerup-random \
  sim-switch-restart sim-stop-event sim-core-reset-axi sim-torn-word sim-powerup-axi sim-capture-rearm
SIM_NEGATIVE_TARGETS := sim-fail-forced-mux sim-fail-unguarded-mux sim-fail-stalled-mux \
  sim-fail-model sim-fail-gap sim-fail-same-rate sim-fail-slot sim-fail-rate sim-fail-switch \
  sim-fail-short-reset sim-fail-unknown sim-fail-hold sim-fail-reset-ports sim-fail-after-reset \
  sim-fail-control sim-fail-memory sim-fail-stray sim-fail-obs sim-fail-loop sim-fail-watchdog \
  sim-fail-clock-x sim-fail-axi sim-fail-bench sim-fail-first-reset sim-fail-sweep sim-fail-reset-length \
  sim-fail-axi-reset-ports sim-fail-pair sim-fail-obs-first sim-fail-reset-sample sim-fail-lost \
  sim-fail-first-ctl

.PHONY: sim sim-negative sim-verilator $(SIM_TARGETS) $(SIM_NEGATIVE_TARGETS)

# Run every simulation
sim:
	@passed=0
	failed=0
	for target in $(SIM_TARGETS) $(SIM_NEGATIVE_TARGETS); do
	  if $(MAKE) --no-print-directory -f $(SIM_MAKEFILE) SIM_SOURCE=$(SIM_SOURCE) SIM_OUT=$(SIM_OUT) $$target; then
	    passed=$$((passed + 1))
	  else
	    failed=$$((failed + 1))
	    echo "sim: $$target FAILED"
	  fi
	done
	echo "$$passed passed, $$failed failed"
	test "$$failed" -eq 0

# Run only the negative runs
sim-negative:
	@failed=0
	for target in $(SIM_NEGATIVE_TARGETS); do
	  $(MAKE) --no-print-directory -f $(SIM_MAKEFILE) SIM_SOURCE=$(SIM_SOURCE) SIM_OUT=$(SIM_OUT) $$target || failed=$$((failed + 1))
	done
	test "$$failed" -eq 0

# Core resets during switches
sim-clock-mux:
	@$(foreach seed,$(SIM_MUX_SEEDS),$(call sim_bench,clock_mux_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=clock_mux +seed=$(seed))$(sim_newline))

# The same in four states
sim-clock-mux-x:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,clock_mux_x_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_MUX,$(seed)) +test=clock_mux +seed=$(seed))$(sim_newline))

# Rate switches under workload
sim-switch:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,switch_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=switch +seed=$(seed))$(sim_newline))

# Minimum-length resets
sim-resets:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,resets_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=resets +seed=$(seed))$(sim_newline))

# Restarts due at the last three blocks before a rate switch
sim-switch-restart:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,switch_restart_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=switch_restart +seed=$(seed))$(sim_newline))

# Saturation events of the last output blocks at a stop
sim-stop-event:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,stop_event_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=stop_event +seed=$(seed))$(sim_newline))

# Core resets alone with AXI transfers and samples open
sim-core-reset-axi:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,core_reset_axi_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=core_reset_axi +seed=$(seed))$(sim_newline))

# Core resets around the write of half 1 of a coefficient word
sim-torn-word:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,torn_word_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=torn_word +seed=$(seed))$(sim_newline))

# Four states from power-up
sim-powerup:
	@$(call sim_bench,powerup,$(SIM_GOOD_MUX),+test=powerup +seed=1)

# Power-up, random clock mux
sim-powerup-mux:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,powerup_mux_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_MUX,$(seed)) +test=powerup +seed=$(seed))$(sim_newline))

# Power-up reset at its minimum length from many random starts, then each reset alone and each pair first,
# the others after them
sim-powerup-random:
	@$(foreach seed,$(SIM_START_SEEDS),$(call sim_bench,powerup_random_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=powerup +seed=$(seed))$(sim_newline))
	$(foreach set,$(SIM_FIRST_SETS),$(foreach seed,$(SIM_FIRST_SEEDS),$(call sim_bench,powerup_random_$(set)_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=powerup +seed=$(seed) +first_resets=$(set))$(sim_newline)))

# AXI reset at power-up, released early in the core reset or held past its end, in four states and from
# random starts
sim-powerup-axi:
	@$(foreach release,early held,$(call sim_bench,powerup_axi_$(release),$(SIM_GOOD_MUX),+test=powerup_axi +axi_release=$(release) +seed=1)$(sim_newline))
	$(foreach seed,$(SIM_AXI_EARLY_SEEDS),$(call sim_bench,powerup_axi_early_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=powerup_axi +axi_release=early +seed=$(seed))$(sim_newline))
	$(foreach seed,$(SIM_AXI_HELD_SEEDS),$(call sim_bench,powerup_axi_held_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=powerup_axi +axi_release=held +seed=$(seed))$(sim_newline))

# A second capture arm around the edge at which CAPTURE_ARM clears, and an arm at the third edge of an AXI reset
sim-capture-rearm:
	@$(foreach seed,$(SIM_SEEDS),$(call sim_bench,capture_rearm_$(seed),$(SIM_GOOD_MUX),$(call SIM_RANDOM_START,$(seed)) +test=capture_rearm +seed=$(seed))$(sim_newline))

# Broken clock muxes
sim-fail-forced-mux:
	@$(call sim_negative,fail_forced_mux,tests/sim/clock_mux_forced.sv,pulse,$(call SIM_RANDOM_START,1) +test=clock_mux +seed=1 +trials=6)

sim-fail-unguarded-mux:
	@$(call sim_negative,fail_unguarded_mux,tests/sim/clock_mux_unguarded.sv,pulse,$(call SIM_RANDOM_START,1) +test=clock_mux +seed=1 +trials=6)

sim-fail-stalled-mux:
	@$(call sim_negative,fail_stalled_mux,tests/sim/clock_mux_stalled.sv,stop,$(call SIM_RANDOM_START,1) +test=clock_mux +seed=1 +trials=2)

# Wrong expected values
sim-fail-model:
	@$(call sim_negative,fail_model,$(SIM_GOOD_MUX),model,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +trials=1 +break=model)

sim-fail-gap:
	@$(call sim_negative,fail_gap,$(SIM_GOOD_MUX),gap,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +trials=1 +break=gap)

sim-fail-same-rate:
	@$(call sim_negative,fail_same_rate,$(SIM_GOOD_MUX),same_rate,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +trials=1 +break=same_rate)

sim-fail-slot:
	@$(call sim_negative,fail_slot,$(SIM_GOOD_MUX),slot,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +trials=1 +break=slot)

sim-fail-rate:
	@$(call sim_negative,fail_rate,$(SIM_GOOD_MUX),rate,$(call SIM_RANDOM_START,1) +test=clock_mux +seed=1 +trials=1 +break=rate)

sim-fail-switch:
	@$(call sim_negative,fail_switch,$(SIM_GOOD_MUX),switch,$(call SIM_RANDOM_START,1) +test=clock_mux +seed=1 +trials=1 +break=switch)

sim-fail-hold:
	@$(call sim_negative,fail_hold,$(SIM_GOOD_MUX),reset_accept,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=hold)

sim-fail-reset-ports:
	@$(call sim_negative,fail_reset_ports,$(SIM_GOOD_MUX),reset_ports,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=reset_ports)

sim-fail-after-reset:
	@$(call sim_negative,fail_after_reset,$(SIM_GOOD_MUX),after_reset,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=after_reset)

sim-fail-control:
	@$(call sim_negative,fail_control,$(SIM_GOOD_MUX),control_values,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=control)

sim-fail-memory:
	@$(call sim_negative,fail_memory,$(SIM_GOOD_MUX),memory,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=memory)

sim-fail-stray:
	@$(call sim_negative,fail_stray,$(SIM_GOOD_MUX),stray_response,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=stray)

# A write that the bench counts open across a core reset, and that no response answers
sim-fail-lost:
	@$(call sim_negative,fail_lost,$(SIM_GOOD_MUX),lost_response,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=lost)

sim-fail-obs:
	@$(call sim_negative,fail_obs,$(SIM_GOOD_MUX),obs,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=obs)

sim-fail-loop:
	@$(call sim_negative,fail_loop,$(SIM_GOOD_MUX),loop,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +trials=1 +break=loop)

sim-fail-clock-x:
	@$(call sim_negative,fail_clock_x,$(SIM_GOOD_MUX),clock_x,$(call SIM_RANDOM_MUX,1) +test=clock_mux +seed=1 +trials=1 +break=clock_x)

sim-fail-axi:
	@$(call sim_negative,fail_axi,$(SIM_GOOD_MUX),axi,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=axi)

sim-fail-bench:
	@$(call sim_negative,fail_bench,$(SIM_GOOD_MUX),bench,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +trials=1 +break=bench)

sim-fail-watchdog:
	@$(call sim_negative,fail_watchdog,$(SIM_GOOD_MUX),watchdog,$(call SIM_RANDOM_START,1) +test=switch +seed=1 +watchdog_ns=300)

# Negative runs: the reset cases of the release
# The AXI reset left out at power-up: the random start's ready and valid outputs must not stay up. Any of five
# random outputs high shows it, so nearly every start fails, and start 1 does.
sim-fail-first-reset:
	@$(call sim_negative,fail_first_reset,$(SIM_GOOD_MUX),axi_reset_ports,$(call SIM_RANDOM_START,1) +test=powerup +seed=1 +first_resets=axi +axi_reset_ns=0)

# clk_ctl_out expected high in the first core reset once the slave must be clear: the random start's check
# must judge it there
sim-fail-first-ctl:
	@$(call sim_negative,fail_first_ctl,$(SIM_GOOD_MUX),reset_ports,$(call SIM_RANDOM_START,1) +test=powerup +seed=1 +break=first_ctl)

sim-fail-sweep:
	@$(call sim_negative,fail_sweep,$(SIM_GOOD_MUX),sweep,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +break=sweep)

sim-fail-reset-length:
	@$(call sim_negative,fail_reset_length,$(SIM_GOOD_MUX),reset_length,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +reset_set=axi +break=reset_length)

# An AXI reset that the bench counts but leaves off the port: the open transfer goes on and must show
sim-fail-axi-reset-ports:
	@$(call sim_negative,fail_axi_reset_ports,$(SIM_GOOD_MUX),axi_reset_ports,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +reset_set=axi +break=axi_reset_ports)

# A pair in which the observation reset is left out: the core reset must not hide it
sim-fail-pair:
	@$(call sim_negative,fail_pair,$(SIM_GOOD_MUX),obs,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +reset_set=core_fab +fab_reset_ns=0)

sim-fail-obs-first:
	@$(call sim_negative,fail_obs_first,$(SIM_GOOD_MUX),obs_first,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +reset_set=fab +break=obs_first)

sim-fail-reset-sample:
	@$(call sim_negative,fail_reset_sample,$(SIM_GOOD_MUX),reset_sample,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +reset_set=core +break=reset_sample)

# Negative runs: a core reset shorter than one core clock, which its synchronizer can miss
sim-fail-short-reset:
	@$(call sim_negative,fail_short_reset,$(SIM_GOOD_MUX),reset_values,$(call SIM_RANDOM_START,1) +test=resets +seed=1 +trials=1 +core_reset_ns=0.3)

sim-fail-unknown:
	@$(call sim_negative,fail_unknown,$(SIM_GOOD_MUX),unknown,$(call SIM_RANDOM_MUX,1) +test=powerup +seed=1 +core_reset_ns=0.3)

# Two-state runs in Verilator
# They stay outside `sim`, because the build takes about five minutes on two threads.
SIM_VERILATOR_OUT := $(SIM_OUT)/verilator

sim-verilator:
	@$(call sim_files,$(SIM_VERILATOR_OUT)/files.f,$(SIM_GOOD_MUX))
	echo "sim: building the bench in Verilator"
	verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
	  --x-initial unique --top-module system_tb -Mdir $(SIM_VERILATOR_OUT)/obj -o system_tb \
	  -f $(SIM_VERILATOR_OUT)/files.f > $(SIM_VERILATOR_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(SIM_VERILATOR_OUT)/build.log; exit 1; }
	for test in clock_mux switch resets; do
	  for seed in $(SIM_SEEDS); do
	    echo "sim: verilator $$test seed $$seed"
	    $(SIM_VERILATOR_OUT)/obj/system_tb +test=$$test +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $(SIM_VERILATOR_OUT)/$${test}_$$seed.log 2>&1 \
	      || { tail -n 20 $(SIM_VERILATOR_OUT)/$${test}_$$seed.log; exit 1; }
	    grep -E '^SIM PASS' $(SIM_VERILATOR_OUT)/$${test}_$$seed.log
	  done
	done

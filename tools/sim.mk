# Simulator of the system simulations

SIMULATOR := /usr/local/bin/poppy
SIM_THREADS := 2

# Compile and run a bench in four states
# $(1) output folder, $(2) file list, $(3) top, $(4) options and plusargs
SIM_RUN = $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(1)/cache \
  --stop-after-errors 1000 -f $(2) --top $(3) $(4)

# Start the whole block from random register and memory contents, in two states
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module canastero_dsm

# Start the clock mux alone from random contents and keep the rest in four states
SIM_RANDOM_MUX = --two-state=random:$(1) --two-state-module clock_mux

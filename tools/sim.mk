# Simulator command lines for tb/bench.mk

SIM := poppy
SIM_THREADS ?= 4

# Compile and run in four states: log, top, files and options
sim_run = $(SIM) sim $(3) --top $(2) --threads $(SIM_THREADS) $(4) > $(1) 2>&1

# Cap the threads of the compile as well, which otherwise takes every core
SIM_BUILD_LIMIT := --build-threads $(SIM_THREADS)

# Gate-level runs take the cell models without their timing
SIM_NETLIST_OPTIONS := -nospecify

# Start the registers of one module at random values: seed, module
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Times in ps of the failed assertions in a log
sim_assertion_times = grep -A 1 '\[ProcAssertFail\]' $(1) | sed -n 's/^ *Time: *\([0-9]*\).*/\1/p'

# Simulator commands

SIMULATOR_EXE := poppy

# Compile and run one simulation: $(1) top module, $(2) files, $(3) plusargs, $(4) log
define simulate
	mkdir -p $(dir $(4))
	$(SIMULATOR_EXE) sim --threads $(NUM_CORES) --timescale 1ns/1ps --seed 1 --top $(1) $(2) $(3) 2>&1 | tee $(4)
endef

# The same from random register values in every instance of one module: $(5) seed, $(6) module
define simulate_random_start
	mkdir -p $(dir $(4))
	$(SIMULATOR_EXE) sim --threads $(NUM_CORES) --timescale 1ns/1ps --seed $(5) \
	  --two-state=random:$(5) --two-state-module $(6) --top $(1) $(2) $(3) 2>&1 | tee $(4)
endef

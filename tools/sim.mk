# Simulator commands

SIMULATOR_EXE := poppy

# Compile and run one simulation: $(1) top module, $(2) files, $(3) plusargs, $(4) log
define simulate
	mkdir -p $(dir $(4))
	$(SIMULATOR_EXE) sim --threads $(NUM_CORES) --timescale 1ns/1ps --seed 1 --top $(1) $(2) $(3) 2>&1 | tee $(4)
endef

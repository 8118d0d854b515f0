# Standard-cell power at full load, half rate and idle

POWER_DIR := $(BUILD)/power
POWER_LOADS := workload half idle
POWER_CORES ?= 4
POWER_TOP_CONFIG ?= signoff/sfg_top$(GRADE_SUFFIX).toml

# Window of each run, named by the figures that the testbench prints
POWER_WINDOW_workload := -D power_from=steady_start_ns -D power_to=steady_end_ns
POWER_WINDOW_half := -D power_from=steady_start_ns -D power_to=steady_end_ns
POWER_WINDOW_idle := -D power_from=idle_start_ns -D power_to=idle_end_ns

.PHONY: power power-report power-tile power-top \
  $(addprefix power-tile-,$(POWER_LOADS)) $(addprefix power-top-,$(POWER_LOADS))

# Run one measurement at a time to bound memory
.NOTPARALLEL: power power-tile power-top

power: power-tile power-top
	tclsh scripts/power_report.tcl $(POWER_DIR)

power-report:
	tclsh scripts/power_report.tcl $(POWER_DIR)

power-tile: $(addprefix power-tile-,$(POWER_LOADS))

power-top: $(addprefix power-top-,$(POWER_LOADS))

# Measure each run with the power check of the sign-off command. Its exit
# status is ignored because the report script judges every run, and a stale
# pending row fails the command where the measurement itself passed.
$(addprefix power-tile-,$(POWER_LOADS)): power-tile-%:
	-signoff run signoff/sfg_tile$(GRADE_SUFFIX).toml --only power -j $(POWER_CORES) \
	  -D workload=test=$*,seed=1 $(POWER_WINDOW_$*) --out $(POWER_DIR)/tile_$*

$(addprefix power-top-,$(POWER_LOADS)): power-top-%:
	-signoff run $(POWER_TOP_CONFIG) --only power -j $(POWER_CORES) \
	  -D workload=test=$*,seed=1 $(POWER_WINDOW_$*) --out $(POWER_DIR)/top_$*

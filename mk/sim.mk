# Reference model check and testbench runs

include tools/sim.mk

SIM_LOGS := $(BUILD)/sim
SIM_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv
SIM_RTL := rtl/sfg_pkg.sv $(filter-out rtl/sfg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(SIM_MODELS) $(SIM_RTL) model/sfg_model_pkg.sv tb/sfg_tb_pkg.sv tb/sfg_tb_probes.sv tb/sfg_tb.sv
BENCH_TESTS := workload half idle peak resets ring ring_return framing extremes stalls sweep
BENCH_START_SEEDS := 1 2 3 4
BENCH_PERIOD_NS := 0.941
BENCH_RUNS := $(addprefix bench-,$(BENCH_TESTS)) $(addprefix bench-start-,$(BENCH_START_SEEDS))

.PHONY: model-check bench $(BENCH_RUNS)

# Check the reference model on its own cases
model-check:
	$(call simulate,sfg_model_check,model/sfg_model_pkg.sv tests/sfg_model_check.sv,,$(SIM_LOGS)/model_check.log)
	tail -n 1 $(SIM_LOGS)/model_check.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# Run each bench run and require BENCH PASS as its last line
bench: $(BENCH_RUNS)

define bench_verdict
	grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -Eq 'BENCH FAIL|%Error|[Aa]ssertion failed' $(1)
endef

$(addprefix bench-,$(BENCH_TESTS)): bench-%:
	$(call simulate,sfg_tb,$(BENCH_FILES),+test=$* +seed=1 +period_ns=$(BENCH_PERIOD_NS),$(SIM_LOGS)/bench_$*.log)
	$(call bench_verdict,$(SIM_LOGS)/bench_$*.log)

# Start the top from random register values, one seed a run; the seed also
# picks where the core reset falls against the ring reset
$(addprefix bench-start-,$(BENCH_START_SEEDS)): bench-start-%:
	$(call simulate_random_start,sfg_tb,$(BENCH_FILES),+test=start +seed=$* +start_seed=$* +period_ns=$(BENCH_PERIOD_NS),$(SIM_LOGS)/bench_start_$*.log,$*,sfg_top)
	$(call bench_verdict,$(SIM_LOGS)/bench_start_$*.log)

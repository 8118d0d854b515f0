# Reference model check and testbench runs

include tools/sim.mk

SIM_LOGS := $(BUILD)/sim
SIM_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv
SIM_RTL := rtl/sfg_pkg.sv $(filter-out rtl/sfg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(SIM_MODELS) $(SIM_RTL) model/sfg_model_pkg.sv tb/sfg_tb_pkg.sv tb/sfg_tb.sv
BENCH_TESTS := workload half idle peak resets ring framing extremes stalls
BENCH_PERIOD_NS := 0.941

.PHONY: model-check bench $(addprefix bench-,$(BENCH_TESTS))

# Check the reference model on its own cases
model-check:
	$(call simulate,sfg_model_check,model/sfg_model_pkg.sv tests/sfg_model_check.sv,,$(SIM_LOGS)/model_check.log)
	tail -n 1 $(SIM_LOGS)/model_check.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# Run each bench run and require BENCH PASS as its last line
bench: $(addprefix bench-,$(BENCH_TESTS))

$(addprefix bench-,$(BENCH_TESTS)): bench-%:
	$(call simulate,sfg_tb,$(BENCH_FILES),+test=$* +seed=1 +period_ns=$(BENCH_PERIOD_NS),$(SIM_LOGS)/bench_$*.log)
	grep -E '^BENCH (PASS|FAIL)' $(SIM_LOGS)/bench_$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -Eq 'BENCH FAIL|%Error|[Aa]ssertion failed' $(SIM_LOGS)/bench_$*.log

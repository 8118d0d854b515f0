# Full rebuild and sign-off of every release: the 1.0 levels and the patched
# copies first, then four streams side by side at NUM_CORES threads each, each
# with its own build folders: releases 1.0 and 1.1 (the 1.0 levels' sign-off,
# checks and views, and the ECO), release 1.2 (the speed grade), release 1.3
# (the low-power build) and release 1.4 (the spare-cell base and its metal
# revision)

# Give SIGNOFF_ARGS=--record to write the figures of a changed layout into runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs

SIGNOFF_FIRST_STEPS := \
  "$(MAKE) abstract LEVEL=sfg_tile" \
  "$(MAKE) gds LEVEL=sfg_top" \
  "$(MAKE) eco-src" \
  "$(MAKE) metal-src"

SIGNOFF_BASE_STEPS := \
  "signoff run signoff/sfg_tile.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/sfg_top.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) checks" \
  "$(MAKE) census" \
  "$(MAKE) power" \
  "$(MAKE) handoff handoff-check view-check LEVEL=sfg_tile" \
  "$(MAKE) handoff handoff-check view-check LEVEL=sfg_top" \
  "$(MAKE) eco" \
  "signoff run signoff/sfg_top_eco.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) eco-checks" \
  "$(MAKE) eco-power" \
  "$(MAKE) eco-handoff" \
  "$(MAKE) grade-report" \
  "$(MAKE) grade-report-top GRADE_REPORT_TOP_DB=$(BUILD)/sfg_top_eco/final.odb"

# The grade's and the low-power build's steps. Their builds name the variant's
# levels alone, because the 1.0 levels are built before the streams start.
GRADE_SIGNOFF_STEPS := \
  "$(GRADE_MAKE) abstract LEVEL=sfg_tile" \
  "$(GRADE_MAKE) gds LEVEL=sfg_top" \
  "signoff run signoff/sfg_tile_1200.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/sfg_top_1200.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) grade-checks" \
  "$(GRADE_MAKE) grade-report" \
  "$(MAKE) grade-power" \
  "$(MAKE) grade-handoff"

LP_SIGNOFF_STEPS := \
  "$(LP_MAKE) abstract LEVEL=sfg_tile" \
  "$(LP_MAKE) gds LEVEL=sfg_top" \
  "signoff run signoff/sfg_tile_lp.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/sfg_top_lp.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) lp-checks" \
  "$(MAKE) lp-report" \
  "$(MAKE) lp-power" \
  "$(MAKE) lp-handoff"

SPARE_SIGNOFF_STEPS := \
  "$(SPARE_MAKE) abstract LEVEL=sfg_tile" \
  "$(SPARE_MAKE) gds LEVEL=sfg_top" \
  "signoff run signoff/sfg_tile_spare.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/sfg_top_spare.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) spare-report" \
  "$(MAKE) spare-checks" \
  "$(MAKE) spare-hold-report" \
  "$(MAKE) spare-power" \
  "$(MAKE) spare-handoff" \
  "$(MAKE) metal" \
  "$(MAKE) metal-timing" \
  "signoff run signoff/sfg_top_metal.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) metal-spare-report" \
  "$(MAKE) metal-checks" \
  "$(MAKE) metal-hold-report" \
  "$(MAKE) metal-power" \
  "$(MAKE) metal-handoff"

.PHONY: signoff grade-signoff lp-signoff spare-signoff

# Run each list of steps on, after a failure too, and count the failed steps.
# The streams write logs of their own, which are printed when all have ended.
define run_steps
	run() { \
	  failed=0; \
	  for step in "$$@"; do \
	    echo "==> $$step"; \
	    if ! bash -c "$$step"; then echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$failed steps failed"; \
	  return $$failed; \
	}
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(run_steps); \
	run $(SIGNOFF_FIRST_STEPS); first=$$?; \
	run $(SIGNOFF_BASE_STEPS) > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	run $(GRADE_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	run $(LP_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/lp.log 2>&1 & lp=$$!; \
	run $(SPARE_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/spare.log 2>&1 & spare=$$!; \
	wait $$base; base=$$?; wait $$grade; grade=$$?; wait $$lp; lp=$$?; wait $$spare; spare=$$?; \
	for stream in base grade lp spare; do echo "=== stream $$stream"; cat $(SIGNOFF_LOGS)/$$stream.log; done; \
	failed=$$((first + base + grade + lp + spare)); \
	echo "steps failed: $$first first, $$base in releases 1.0 and 1.1, $$grade in 1.2, $$lp in 1.3, $$spare in 1.4"; \
	echo "$$failed steps failed"; \
	test $$failed -eq 0

# One release's build, sign-off and checks alone, after the 1.0 levels
grade-signoff lp-signoff spare-signoff:
	@$(run_steps); \
	run $(SIGNOFF_FIRST_STEPS) $(if $(filter grade-signoff,$@),$(GRADE_SIGNOFF_STEPS),$(if $(filter lp-signoff,$@),$(LP_SIGNOFF_STEPS),$(SPARE_SIGNOFF_STEPS)))

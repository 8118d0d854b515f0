# Full rebuild and sign-off of both levels, the own checks, and then the hand-off views of both levels

# Give SIGNOFF_ARGS=--record to write the figures of a changed layout into runs/signoff.csv
SIGNOFF_ARGS ?=

SIGNOFF_STEPS := \
  "$(MAKE) abstract LEVEL=sfg_tile" \
  "signoff run signoff/sfg_tile.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) gds LEVEL=sfg_top" \
  "signoff run signoff/sfg_top.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) checks" \
  "$(MAKE) census" \
  "$(MAKE) power" \
  "$(MAKE) handoff handoff-check view-check LEVEL=sfg_tile" \
  "$(MAKE) handoff handoff-check view-check LEVEL=sfg_top"

.PHONY: signoff

# Run every step even after a failure, and fail at the end if any step failed
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==> $$step"; \
	  if ! bash -c "$$step"; then echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed steps failed"; \
	test $$failed -eq 0

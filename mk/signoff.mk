# Full rebuild and sign-off of both levels, then the own checks

SIGNOFF_STEPS := \
  "$(MAKE) abstract handoff LEVEL=sfg_tile" \
  "signoff run signoff/sfg_tile.toml" \
  "$(MAKE) gds handoff LEVEL=sfg_top" \
  "signoff run signoff/sfg_top.toml" \
  "$(MAKE) checks" \
  "$(MAKE) power"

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

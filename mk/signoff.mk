# SIGN-OFF
# Rebuilds every level to GDS and its views, runs signoff on the lane and then the top, collects the
# hand-off views from that build, and runs the project's own checks on the final databases. Every
# step runs, and the last line counts them.
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS := signoff-build signoff-lane signoff-engine handoff signoff-checks

.PHONY: signoff signoff-build signoff-lane signoff-engine signoff-checks
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: step $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-build:
	$(MAKE) lane-final lane-views engine-final

signoff-lane:
	signoff run signoff/gcm_lane.toml -j $(SIGNOFF_JOBS)

signoff-engine:
	signoff run signoff/gcm_engine.toml -j $(SIGNOFF_JOBS)

signoff-checks:
	$(MAKE) -k checks CHECK_STAGE=final

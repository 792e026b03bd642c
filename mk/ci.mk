# CONTINUOUS INTEGRATION
# The landing check: model tests, bench, coverage and mutants at both levels, the lane through global placement with
# its floorplan check, and signoff's early constraint run on every level.
CI_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-early

CI_STEPS := ci-model ci-function ci-flow ci-early

# Every step runs even after a failure, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	/usr/bin/python3 -m pytest model -q

ci-function:
	signoff run signoff/gcm_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_lane_function
	signoff run signoff/gcm_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_engine_function

ci-early: $(LANE)/global.odb $(ENGINE)/synth/gcm_engine.v
	signoff run signoff/gcm_lane.toml --early $(LANE)/global.odb -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_lane_early
	signoff run signoff/gcm_engine.toml --early $(ENGINE)/synth/gcm_engine.v -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_engine_early

# MODEL CHECKING
# Outside CI: the Murphi runs take about seven minutes.
.PHONY: model
model:
	sh model/murphi/run.sh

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

# The lane's layout and sign-off run beside the top's, which is placed, clocked and routed on the
# lane's tree-stage views. The thread counts are those of the recorded runs (4 up to global route, 8 for
# the lane's route, 12 for the top's route and round), since a stage repeats its figures only at the same
# count. Three jobs at a time and three sign-off jobs for the lane keep the top's route and the lane's
# sign-off, which overlap, within the machine's 15 cores. The lane's verdict is kept in a status file,
# so a miss is counted once, in the signoff-lane step.
LANE_SIGNOFF_JOBS ?= 3
LANE_SIGNOFF_STATUS := $(BUILD)/signoff/gcm_lane.status

signoff-build:
	$(MAKE) -j 3 THREADS=4 ROUTE_THREADS=8 ECO_THREADS=4 ENGINE_ROUTE_THREADS=12 ENGINE_ECO_THREADS=12 \
	  engine-final $(LANE_SIGNOFF_STATUS)

$(LANE_SIGNOFF_STATUS): $(LANE)/final.odb $(LANE)/final.gds $(LANE_VIEWS)
	mkdir -p $(@D)
	$(TIMED) signoff run signoff/gcm_lane.toml -j $(LANE_SIGNOFF_JOBS); echo $$? > $@

signoff-lane: $(LANE_SIGNOFF_STATUS)
	test "$$(cat $<)" = 0

signoff-engine:
	$(TIMED) signoff run signoff/gcm_engine.toml -j $(SIGNOFF_JOBS)

signoff-checks:
	$(MAKE) -k checks CHECK_STAGE=final

# OWN CHECKS
# Checks that signoff does not make. CHECK_STAGE names the databases they read: final at sign-off,
# or placed and cts on the way there. Flat timing and the clock-cell drop read the sign-off run's
# netlists, parasitics and drop analysis, so they run after it.
CHECK_STAGE ?= final
CHECKS := build/checks
STA := sta -no_init -exit

.PHONY: checks check-scan check-reset check-reset-stage-gcm_lane check-reset-stage-gcm_engine check-targets check-skew check-flat check-clock-ir
checks: check-scan check-reset check-targets check-skew check-flat check-clock-ir

# NETLISTS FROM THE DATABASES
$(CHECKS)/%.$(CHECK_STAGE).v: build/%/$(CHECK_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	ODB=$< OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/$*.netlist.log 2>&1 || (tail -20 $(CHECKS)/$*.netlist.log; false)

# SCAN SHIFT
check-scan: $(LIB)/.unpacked $(CHECKS)/gcm_lane.$(CHECK_STAGE).v $(CHECKS)/gcm_engine.$(CHECK_STAGE).v
	python3 scripts/scan_shift.py --lane $(CHECKS)/gcm_lane.$(CHECK_STAGE).v --engine $(CHECKS)/gcm_engine.$(CHECK_STAGE).v \
	  --work $(CHECKS)/scan | tee $(CHECKS)/scan_shift.log

# CONTROL OUTPUTS AFTER RESET
# On the synthesized netlists and on the netlists of CHECK_STAGE, which carry the scan chains.
check-reset: check-reset-gcm_lane check-reset-gcm_engine check-reset-stage-gcm_lane check-reset-stage-gcm_engine

check-reset-gcm_lane: $(LIB)/.unpacked build/gcm_lane/synth/gcm_lane.v
	mkdir -p $(CHECKS)
	python3 scripts/reset_xcheck.py gcm_lane build/gcm_lane/synth/gcm_lane.v --work $(CHECKS)/reset | tee $(CHECKS)/reset_gcm_lane.log

check-reset-gcm_engine: $(LIB)/.unpacked build/gcm_engine/synth/gcm_engine.v build/gcm_lane/synth/gcm_lane.v
	mkdir -p $(CHECKS)
	python3 scripts/reset_xcheck.py gcm_engine build/gcm_engine/synth/gcm_engine.v build/gcm_lane/synth/gcm_lane.v \
	  --work $(CHECKS)/reset | tee $(CHECKS)/reset_gcm_engine.log

check-reset-stage-gcm_lane: $(LIB)/.unpacked $(CHECKS)/gcm_lane.$(CHECK_STAGE).v
	python3 scripts/reset_xcheck.py gcm_lane $(CHECKS)/gcm_lane.$(CHECK_STAGE).v --work $(CHECKS)/reset_$(CHECK_STAGE) \
	  | tee $(CHECKS)/reset_$(CHECK_STAGE)_gcm_lane.log

check-reset-stage-gcm_engine: $(LIB)/.unpacked $(CHECKS)/gcm_engine.$(CHECK_STAGE).v $(CHECKS)/gcm_lane.$(CHECK_STAGE).v
	python3 scripts/reset_xcheck.py gcm_engine $(CHECKS)/gcm_engine.$(CHECK_STAGE).v $(CHECKS)/gcm_lane.$(CHECK_STAGE).v \
	  --work $(CHECKS)/reset_$(CHECK_STAGE) | tee $(CHECKS)/reset_$(CHECK_STAGE)_gcm_engine.log

# SLVT SHARE AND CHANNELS
check-targets: check-targets-gcm_lane check-targets-gcm_engine

check-targets-%: build/%/$(CHECK_STAGE).odb
	mkdir -p $(CHECKS)
	ODB=$< $(OPENROAD) scripts/check_targets.tcl | tee $(CHECKS)/targets_$*.log

# CLOCK SKEW IN THE LANE
# At the final stage the lane's extracted parasitics from the sign-off run are read, before it the
# flow's estimate from placement.
check-skew: check-skew-ss check-skew-ff

check-skew-%: $(LIB)/.unpacked build/gcm_lane/$(CHECK_STAGE).odb
	mkdir -p $(CHECKS)
	CORNER=$* ODB=build/gcm_lane/$(CHECK_STAGE).odb \
	  $(if $(filter final,$(CHECK_STAGE)),SPEF=build/signoff/gcm_lane/parasitics/$(shell echo $* | tr a-z A-Z).spef) \
	  $(OPENROAD) scripts/clock_skew.tcl | tee $(CHECKS)/skew_$*.log

# FLAT TIMING AND SKEW THROUGH THE HIERARCHY
# One session for each mode and check, setup at the slow corner and hold at the fast one.
check-flat: check-flat-func-setup check-flat-func-hold check-flat-shift-setup check-flat-shift-hold

check-flat-%: $(LIB)/.unpacked
	mkdir -p $(CHECKS)
	MODE=$(word 1,$(subst -, ,$*)) CHECK=$(word 2,$(subst -, ,$*)) $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_$*.log 2>&1; \
	  status=$$?; grep -E '^(flat|parasitics|note|Error)|FLAT' $(CHECKS)/flat_$*.log; exit $$status

# DROP AT THE CLOCK CELLS AND DROP MAPS
check-clock-ir:
	mkdir -p $(CHECKS)
	python3 scripts/clock_ir.py --maps $(CHECKS)/ir_maps | tee $(CHECKS)/clock_ir.log

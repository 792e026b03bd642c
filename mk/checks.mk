# OWN CHECKS
# Checks that signoff does not make. CHECK_STAGE names the databases they read: final at sign-off,
# or placed and cts on the way there. Flat timing and the clock-cell drop read the sign-off run's
# netlists, parasitics and drop analysis, so they run after it.
CHECK_STAGE ?= final
CHECKS := build/checks
STA := sta -no_init -exit

.PHONY: checks check-scan check-reset check-reset-stage-gcm_lane check-reset-stage-gcm_engine check-reset-case check-targets check-skew check-flat check-flat-case check-clock-ir
checks: check-scan check-reset check-reset-case check-targets check-skew check-flat check-clock-ir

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

# RESET CHECK ON SMALL CASES
# A top of kit cells with one lane, two chain ends of its own on clk and one on axil_clk. In the good
# case every reset reaches its chain end on the last edge of its minimum. The bad cases add a fourth
# core reset stage, drop the reset of the axil_clk chain end, or end a chain on a gate.
RESET_CASE := tests/cases/reset_xcheck
RESET_CASE_OUT := $(CHECKS)/reset_case
RESET_CASE_RUN = python3 scripts/reset_xcheck.py gcm_engine $(RESET_CASE)/gcm_engine_$(1).v $(RESET_CASE)/gcm_lane.v \
  --work $(RESET_CASE_OUT)/$(1) > $(RESET_CASE_OUT)/$(1).log 2>&1; status=$$?; cat $(RESET_CASE_OUT)/$(1).log

check-reset-case: $(LIB)/.unpacked
	mkdir -p $(RESET_CASE_OUT)
	$(call RESET_CASE_RUN,good); test $$status -eq 0
	grep -qx 'scan_out bits by clock: clk 0 1 2 from cycle 3, axil_clk 3 from cycle 7' $(RESET_CASE_OUT)/good.log
	grep -qx 'RESET X CHECK PASSED' $(RESET_CASE_OUT)/good.log

	$(call RESET_CASE_RUN,clk_late); test $$status -ne 0
	grep -qx 'UNKNOWN scan_out\[2\] x at cycle 3' $(RESET_CASE_OUT)/clk_late.log
	test $$(grep -c '^UNKNOWN scan_out' $(RESET_CASE_OUT)/clk_late.log) -eq 1

	$(call RESET_CASE_RUN,axil_no_reset); test $$status -ne 0
	grep -qx 'UNKNOWN scan_out\[3\] x at cycle 7' $(RESET_CASE_OUT)/axil_no_reset.log
	test $$(grep -c '^UNKNOWN scan_out' $(RESET_CASE_OUT)/axil_no_reset.log) -eq 1

	$(call RESET_CASE_RUN,gated_end); test $$status -ne 0
	grep -qx 'gcm_engine: cannot classify scan_out\[2\], its driver leads to no flop or tie cell' $(RESET_CASE_OUT)/gated_end.log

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
# One session for each mode and check, setup at the slow corner and hold at the fast one. Each session
# holds about 3.4 GB.
check-flat: check-flat-case check-flat-func-setup check-flat-func-hold check-flat-shift-setup check-flat-shift-hold

check-flat-%: $(LIB)/.unpacked
	mkdir -p $(CHECKS)
	MODE=$(word 1,$(subst -, ,$*)) CHECK=$(word 2,$(subst -, ,$*)) $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_$*.log 2>&1; \
	  status=$$?; grep -E '^(flat|parasitics|note|Error)|FLAT' $(CHECKS)/flat_$*.log; exit $$status

# BOUNDARY CHECK ON A SMALL CASE
# Two lanes of three cells, timed whole and then with one side of a boundary net left out: the lane's
# port net din, and the top's net between the lanes. Each cut must stop the check at the lane pins it
# leaves bare.
FLAT_CASE := tests/cases/flat_boundary
FLAT_CASE_OUT := $(CHECKS)/flat_case
FLAT_CASE_RUN := MODE=func CHECK=setup TOP_NETLIST=$(FLAT_CASE)/gcm_engine.v LANE_NETLIST=$(FLAT_CASE)/gcm_lane.v \
  SDC=$(FLAT_CASE)/gcm_engine.sdc $(STA) scripts/flat_timing.tcl

check-flat-case: $(LIB)/.unpacked
	mkdir -p $(FLAT_CASE_OUT)
	awk '/^\*D_NET din /,/^\*END/ {next} 1' $(FLAT_CASE)/gcm_lane.spef > $(FLAT_CASE_OUT)/gcm_lane_cut.spef
	awk '/^\*D_NET \*4 /,/^\*END/ {next} 1' $(FLAT_CASE)/gcm_engine.spef > $(FLAT_CASE_OUT)/gcm_engine_cut.spef

	TOP_SPEF=$(FLAT_CASE)/gcm_engine.spef LANE_SPEF=$(FLAT_CASE)/gcm_lane.spef $(FLAT_CASE_RUN) > $(FLAT_CASE_OUT)/whole.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|Error)|FLAT' $(FLAT_CASE_OUT)/whole.log; test $$status -eq 0
	grep -qx 'parasitics: 4 nets across a lane boundary at 6 lane pins, 4 with the wire of both sides' $(FLAT_CASE_OUT)/whole.log

	TOP_SPEF=$(FLAT_CASE)/gcm_engine.spef LANE_SPEF=$(FLAT_CASE_OUT)/gcm_lane_cut.spef $(FLAT_CASE_RUN) > $(FLAT_CASE_OUT)/lane_cut.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|Error)|FLAT' $(FLAT_CASE_OUT)/lane_cut.log; test $$status -ne 0
	grep -qx "parasitics: 2 lane pins lack one side's wire, first u_lane0/din (lane), u_lane1/din (lane)" $(FLAT_CASE_OUT)/lane_cut.log

	TOP_SPEF=$(FLAT_CASE_OUT)/gcm_engine_cut.spef LANE_SPEF=$(FLAT_CASE)/gcm_lane.spef $(FLAT_CASE_RUN) > $(FLAT_CASE_OUT)/top_cut.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|Error)|FLAT' $(FLAT_CASE_OUT)/top_cut.log; test $$status -ne 0
	grep -qx "parasitics: 2 lane pins lack one side's wire, first u_lane0/dout (top), u_lane1/din (top)" $(FLAT_CASE_OUT)/top_cut.log

# DROP AT THE CLOCK CELLS AND DROP MAPS
check-clock-ir:
	mkdir -p $(CHECKS)
	python3 scripts/clock_ir.py --maps $(CHECKS)/ir_maps | tee $(CHECKS)/clock_ir.log

# HAND-OFF VIEWS
# The layouts, abstracts and timing views are taken as the flow left them and are not prerequisites,
# so make never rebuilds a layout here and the hand-off stays the build that the last sign-off run
# judged. make signoff builds them before that run. A view newer than its level's sign-off run fails
# the list. The netlist and parasitics are sign-off's own, and the SDC of each mode is written on them.
HANDOFF := $(BUILD)/handoff
HANDOFF_BLOCKS := gcm_lane gcm_engine
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

handoff_copies = $(foreach block,$(HANDOFF_BLOCKS), \
  $(BUILD)/$(block)/final.gds=$(block)/$(block).gds \
  $(BUILD)/$(block)/views/$(block).lef=$(block)/$(block).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib=$(block)/$(block)_$(corner).lib) \
  $(SIGNOFF_OUT)/$(block)/layout/final.v=$(block)/$(block).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(block)/parasitics/$(corner).spef=$(block)/$(block)_$(corner).spef))
HANDOFF_SDC := $(foreach block,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(block)/$(block).$(mode).sdc))

.PHONY: handoff handoff-sdc check-handoff-case

# The list runs even when an SDC could not be written, so that every missing file is named.
handoff:
	-$(MAKE) -k handoff-sdc
	@python3 scripts/handoff.py --out $(HANDOFF) --copy $(handoff_copies) --written $(HANDOFF_SDC) \
	  --signed $(foreach block,$(HANDOFF_BLOCKS),$(block)=$(SIGNOFF_OUT)/$(block))

handoff-sdc: $(addprefix $(HANDOFF)/,$(HANDOFF_SDC))

# SDC OF EACH MODE
# The lane's timing view is read for the engine but left out of the prerequisites, since a
# prerequisite with a rule would let make rebuild the lane here.
$(HANDOFF)/gcm_lane/gcm_lane.%.sdc: constraints/gcm_lane.%.sdc scripts/handoff_sdc.tcl $(LIB)/.unpacked \
  $(SIGNOFF_OUT)/gcm_lane/layout/final.odb $(SIGNOFF_OUT)/gcm_lane/parasitics/SS.spef
	mkdir -p $(@D)
	BLOCK=gcm_lane MODE=$* OUT=$@ $(OPENROAD) scripts/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || (tail -20 $(@D)/sdc_$*.log; false)

$(HANDOFF)/gcm_engine/gcm_engine.%.sdc: constraints/gcm_engine.%.sdc scripts/handoff_sdc.tcl $(LIB)/.unpacked \
  $(SIGNOFF_OUT)/gcm_engine/layout/final.odb $(SIGNOFF_OUT)/gcm_engine/parasitics/SS.spef
	mkdir -p $(@D)
	BLOCK=gcm_engine MODE=$* OUT=$@ $(OPENROAD) scripts/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || (tail -20 $(@D)/sdc_$*.log; false)

# FAILING CASE
# A hand-off with one view empty and one missing must fail and name both.
check-handoff-case:
	rm -rf $(BUILD)/handoff_case
	if python3 scripts/handoff.py --out $(BUILD)/handoff_case \
	  --copy tests/cases/handoff/gcm_lane.lef=gcm_lane/gcm_lane.lef tests/cases/handoff/gcm_lane_SS.lib=gcm_lane/gcm_lane_SS.lib \
	  tests/cases/handoff/gcm_lane_FF.lib=gcm_lane/gcm_lane_FF.lib > $(BUILD)/handoff_case.log; then \
	  cat $(BUILD)/handoff_case.log; echo "handoff case: passed where it must fail"; false; fi
	cat $(BUILD)/handoff_case.log
	grep -q 'empty  gcm_lane/gcm_lane_SS.lib' $(BUILD)/handoff_case.log
	grep -q 'missing  gcm_lane/gcm_lane_FF.lib' $(BUILD)/handoff_case.log

# LAYOUT, BUMP AND DROP PICTURES
# The pictures in runs/ are drawn from the databases in build/ and from signoff's drop analysis. Their
# titles name the runs, so a rebuild gives its own run names on the command line.
LANE_RUN ?= lane-10
ENGINE_RUN ?= engine-11
LANE_SIGNOFF_RUN ?= lane-10
ENGINE_SIGNOFF_RUN ?= engine-11b
PICTURE_DATA := $(BUILD)/pictures
PICTURE := python3 scripts/pictures.py
comma := ,

run_of = $(if $(filter gcm_lane,$(1)),$(LANE_RUN),$(ENGINE_RUN))
signoff_run_of = $(if $(filter gcm_lane,$(1)),$(LANE_SIGNOFF_RUN),$(ENGINE_SIGNOFF_RUN))

PICTURES := $(foreach level,gcm_lane gcm_engine,$(foreach view,placed clock final,runs/$(level)_$(view).png)) \
  runs/gcm_engine_bumps.png \
  $(foreach level,gcm_lane gcm_engine,$(foreach rail,VDD VSS,runs/ir_maps/$(level)_$(rail).png)) \
  $(foreach rail,VDD VSS,runs/ir_maps/clock_cells_$(rail).png)

.PHONY: pictures
pictures: $(PICTURES)
	ls -l $^

# DATABASE CONTENTS
define layout_data
mkdir -p $(@D)
ODB=$< OUT=$@ $(OPENROAD) scripts/layout_data.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); false)
endef

.PRECIOUS: $(PICTURE_DATA)/gcm_lane.%.txt $(PICTURE_DATA)/gcm_engine.%.txt

$(PICTURE_DATA)/gcm_lane.%.txt: $(LANE)/%.odb scripts/layout_data.tcl
	$(layout_data)

$(PICTURE_DATA)/gcm_engine.%.txt: $(ENGINE)/%.odb scripts/layout_data.tcl
	$(layout_data)

# LAYOUT
runs/gcm_lane_placed.png: $(PICTURE_DATA)/gcm_lane.placed.txt scripts/pictures.py
	$(PICTURE) placement --layout $< --out $@ --title "gcm_lane placement, run $(LANE_RUN)"

runs/gcm_engine_placed.png: $(PICTURE_DATA)/gcm_engine.placed.txt $(PICTURE_DATA)/gcm_lane.placed.txt scripts/pictures.py
	$(PICTURE) placement --layout $< --block gcm_lane=$(PICTURE_DATA)/gcm_lane.placed.txt --out $@ \
	  --title "gcm_engine placement, run $(ENGINE_RUN), lanes from run $(LANE_RUN)"

runs/%_clock.png: $(PICTURE_DATA)/%.cts.txt scripts/pictures.py
	$(PICTURE) clock --layout $< --out $@ --title "$* clock tree at the tree stage, run $(call run_of,$*)"

runs/%_final.png: $(PICTURE_DATA)/%.final.txt $(BUILD)/%/final.gds scripts/pictures.py
	$(PICTURE) routed --layout $< --gds $(BUILD)/$*/final.gds --out $@ \
	  --title "$* routed, run $(call run_of,$*)$(if $(filter-out $(call run_of,$*),$(call signoff_run_of,$*)),$(comma) GDS of sign-off run $(call signoff_run_of,$*))"

runs/gcm_engine_bumps.png: $(PICTURE_DATA)/gcm_engine.floorplan.txt flow/gcm_engine/bumps.csv scripts/pictures.py
	$(PICTURE) bumps --layout $< --bumps flow/gcm_engine/bumps.csv --out $@ \
	  --title "gcm_engine bump map over the floorplan of run $(ENGINE_RUN)"

# DROP AT VIRUS POWER
runs/ir_maps/gcm_lane_%.png: $(PICTURE_DATA)/gcm_lane.final.txt $(SIGNOFF_OUT)/gcm_lane/ir/%.voltage.csv scripts/pictures.py
	$(PICTURE) ir --layout $< --ir $(SIGNOFF_OUT)/gcm_lane/ir --rail $* --limits signoff/gcm_lane.limits.toml --out $@ \
	  --title "gcm_lane $* drop at virus power, sign-off run $(LANE_SIGNOFF_RUN)"

runs/ir_maps/gcm_engine_%.png: $(PICTURE_DATA)/gcm_engine.final.txt $(SIGNOFF_OUT)/gcm_engine/ir/%.voltage.csv scripts/pictures.py
	$(PICTURE) ir --layout $< --ir $(SIGNOFF_OUT)/gcm_engine/ir --rail $* --limits signoff/gcm_engine.limits.toml --out $@ \
	  --title "gcm_engine $* drop at virus power, sign-off run $(ENGINE_SIGNOFF_RUN)"

# The clock-cell check fails while the drop is over its limit, and its cell table is still complete
# then. Any other failure stops here.
$(PICTURE_DATA)/clock_cells.csv: scripts/clock_ir.py $(foreach level,gcm_lane gcm_engine,$(foreach rail,VDD VSS,$(SIGNOFF_OUT)/$(level)/ir/$(rail).voltage.csv))
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/clock_ir.py --lane $(SIGNOFF_OUT)/gcm_lane --engine $(SIGNOFF_OUT)/gcm_engine \
	  --maps $(PICTURE_DATA)/clock_ir_maps --cells $@ > $(PICTURE_DATA)/clock_ir.log 2>&1 \
	  || grep -q "^CLOCK CELL IR FAILED" $(PICTURE_DATA)/clock_ir.log || (tail -20 $(PICTURE_DATA)/clock_ir.log; false)
	test -s $@

runs/ir_maps/clock_cells_%.png: $(PICTURE_DATA)/gcm_engine.final.txt $(PICTURE_DATA)/clock_cells.csv scripts/pictures.py
	$(PICTURE) clock-ir --layout $< --cells $(PICTURE_DATA)/clock_cells.csv --ir $(SIGNOFF_OUT)/gcm_engine/ir --rail $* \
	  --out $@ --title "Clock cell $* drop through both levels, sign-off runs $(LANE_SIGNOFF_RUN) and $(ENGINE_SIGNOFF_RUN)"

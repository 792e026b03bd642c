export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export THREADS ?= 4

# Stages rerun on changed content, not on the dates of a new checkout
KEEP_DATES := $(shell python3 scripts/keep_dates.py)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LIB := $(BUILD)/lib

.PHONY: all synth lane lane-views engine bumps cts eco ir ci-flow check-floorplan clean-flow
all: lane engine

# LIBERTY
# The kit ships most of its Liberty gzipped. Plain run-time copies under build/ serve Yosys, ABC and OpenROAD alike.
VT_NAMES := LVT RVT SLVT

$(LIB)/.unpacked:
	mkdir -p $(LIB)
	for vt in $(VT_NAMES); do for corner in SS TT FF; do \
	  for group in AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120; do \
	    name=$${group%%:*}; stamp=$${group##*:}; \
	    zcat $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${name}_$${vt}_$${corner}_nldm_$${stamp}.lib.gz \
	      > $(LIB)/$${name}_$${vt}_$${corner}.lib; \
	  done; \
	  cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(LIB)/SEQ_$${vt}_$${corner}.lib; \
	done; done
	touch $@

libs_for = $(foreach vt,$(2),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(LIB)/$(group)_$(vt)_$(1).lib))

# SYNTHESIS
# LVT first, so flops and clock gates are LVT. SLVT is left to timing repair.
SYNTH_VT := LVT RVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*
MACRO_LIB_64 := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_LIB_256 := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

synth_env = TOP=$(1) OUT=$(BUILD)/$(1)/synth/$(1).v WORK=$(BUILD)/$(1)/synth \
  SYNTH_LIBS="$(call libs_for,SS,$(SYNTH_VT))" DFF_LIB=$(LIB)/SEQ_LVT_SS.lib \
  DONT_USE="$(DONT_USE)" CLOCK_PS=909 ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script

RTL := $(wildcard rtl/*.sv) flow/synth/clock_gate.v flow/synth/synth.tcl

# The lane is synthesized from its own files alone, so a change in the top's RTL leaves it as it is.
LANE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/gcm_lane.json'))['files']))") \
  flow/synth/clock_gate.v flow/synth/synth.tcl

$(BUILD)/gcm_lane/synth/gcm_lane.v: $(LIB)/.unpacked $(LANE_RTL) designs/gcm_lane.json
	mkdir -p $(@D)
	$(call synth_env,gcm_lane) MACRO_LIBS="$(MACRO_LIB_64)" \
	  $(TIMED) yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl

$(BUILD)/gcm_engine/synth/gcm_engine.v: $(LIB)/.unpacked $(RTL) designs/gcm_engine.json
	mkdir -p $(@D)
	$(call synth_env,gcm_engine) MACRO_LIBS="$(MACRO_LIB_64) $(MACRO_LIB_256)" BLACKBOX=gcm_lane \
	  $(TIMED) yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl

synth: $(BUILD)/gcm_lane/synth/gcm_lane.v $(BUILD)/gcm_engine/synth/gcm_engine.v

clean-flow:
	rm -rf $(BUILD)/gcm_lane $(BUILD)/gcm_engine

# LANE PHYSICAL FLOW
# Each stage saves a database, and a stage reruns only when its script or its input changed.
LANE := $(BUILD)/gcm_lane
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Each stage's wall time and peak memory are appended to one log, which the run records quote.
TIMED = /usr/bin/time -a -o $(BUILD)/stage_times.log -f "$@ %e s %M kB"
FLOW_LIB := flow/lib/kit.tcl flow/lib/scan.tcl flow/lib/reports.tcl flow/lib/ports.tcl

$(LANE)/floorplan.odb: $(LANE)/synth/gcm_lane.v flow/gcm_lane/floorplan.tcl flow/gcm_lane/setup.tcl constraints/gcm_lane.flow.sdc $(FLOW_LIB)
	$(TIMED) $(OPENROAD) flow/gcm_lane/floorplan.tcl > $(LANE)/floorplan.log 2>&1 || (tail -20 $(LANE)/floorplan.log; false)

$(LANE)/pdn.odb: $(LANE)/floorplan.odb flow/gcm_lane/pdn.tcl
	$(TIMED) $(OPENROAD) flow/gcm_lane/pdn.tcl > $(LANE)/pdn.log 2>&1 || (tail -20 $(LANE)/pdn.log; false)

$(LANE)/global.odb: $(LANE)/pdn.odb flow/gcm_lane/place.tcl
	$(TIMED) $(OPENROAD) flow/gcm_lane/place.tcl > $(LANE)/place.log 2>&1 || (tail -20 $(LANE)/place.log; false)

$(LANE)/placed.odb: $(LANE)/global.odb flow/gcm_lane/place_detail.tcl
	$(TIMED) $(OPENROAD) flow/gcm_lane/place_detail.tcl > $(LANE)/place_detail.log 2>&1 || (tail -20 $(LANE)/place_detail.log; false)

lane: $(LANE)/placed.odb

# LANE CLOCK TREE, ROUTING AND FINISH
# Routing and the stages after it run on eight threads.
ROUTE_THREADS ?= 8
LANE_RC := $(FLOW_LIB) flow/gcm_lane/setup.tcl constraints/gcm_lane.flow.sdc

$(LANE)/cts.odb: $(LANE)/placed.odb flow/gcm_lane/cts.tcl flow/lib/clock.tcl flow/lib/lane_clock.tcl $(LANE_RC)
	$(TIMED) $(OPENROAD) flow/gcm_lane/cts.tcl > $(LANE)/cts.log 2>&1 || (tail -20 $(LANE)/cts.log; false)

$(LANE)/groute.odb: $(LANE)/cts.odb flow/gcm_lane/global_route.tcl $(LANE_RC)
	$(TIMED) $(OPENROAD) flow/gcm_lane/global_route.tcl > $(LANE)/groute.log 2>&1 || (tail -20 $(LANE)/groute.log; false)

$(LANE)/route.odb: $(LANE)/groute.odb flow/gcm_lane/route.tcl
	THREADS=$(ROUTE_THREADS) $(TIMED) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/gcm_lane/route.tcl > $(LANE)/route.log 2>&1 || (tail -20 $(LANE)/route.log; false)

# SIGN-OFF ECO
# The round extracts each of its steps in a session of its own, because extraction drops the
# router's patches from the database in memory, and reads those parasitics before the next step. The
# flow's own extraction of the routed lane stays for other uses.
$(LANE)/route.spef: $(LANE)/route.odb flow/lib/extract.tcl
	BLOCK=gcm_lane STAGE=route $(TIMED) $(OPENROAD) flow/lib/extract.tcl > $(LANE)/route_extract.log 2>&1 || (tail -20 $(LANE)/route_extract.log; false)

# The round ends by writing a DEF and the list of nets to route. The route of those nets alone is a
# session of its own on that DEF, and a last session reads the spliced DEF into the database.
ECO_THREADS ?= 4
$(LANE)/route_eco.odb: $(LANE)/route.odb flow/gcm_lane/eco.tcl flow/lib/eco.tcl $(LANE_RC)
	STAGE=route THREADS=$(ECO_THREADS) $(TIMED) openroad -exit -no_init -threads $(ECO_THREADS) flow/gcm_lane/eco.tcl \
	  > $(LANE)/route_eco.log 2>&1 || (tail -20 $(LANE)/route_eco.log; false)
	ECO_ROUTE_DEF=$(LANE)/route_eco_route STAGE=route THREADS=$(ECO_THREADS) $(TIMED) openroad -exit -no_init \
	  -threads $(ECO_THREADS) flow/gcm_lane/eco.tcl > $(LANE)/route_eco_route.log 2>&1 || (tail -20 $(LANE)/route_eco_route.log; false)
	ECO_MERGE=$(LANE)/route_eco_route STAGE=route openroad -exit -no_init -threads 1 flow/gcm_lane/eco.tcl \
	  > $(LANE)/route_eco_merge.log 2>&1 || (tail -20 $(LANE)/route_eco_merge.log; false)

# Each step of the round, and the routed result, timed one mode and corner a session as sign-off
# does: setup and slew at SS, hold at FF.
ECO_JUDGE_JOBS ?= 3
$(LANE)/route_eco.spef: $(LANE)/route_eco.odb
	ECO_EXTRACT=$< ECO_SPEF=$@ openroad -exit -no_init -threads 1 flow/gcm_lane/eco.tcl > $(LANE)/route_eco.extract.log 2>&1

eco-judge-lane: $(LANE)/route_eco.spef
	for step in route_eco_0 route_eco_1 route_eco_2 route_eco_3 route_eco_4 route_eco; do \
	  for run in func:ss func:ff shift:ss shift:ff; do echo $$step $${run%:*} $${run#*:}; done; done | \
	  xargs -P $(ECO_JUDGE_JOBS) -L 1 sh -c 'ECO_JUDGE=$(LANE)/$$0 MODE=$$1 CORNER=$$2 openroad -exit -no_init -threads 1 \
	    flow/gcm_lane/eco.tcl > $(LANE)/$$0.$$1_$$2.log 2>&1 || { tail -5 $(LANE)/$$0.$$1_$$2.log; exit 255; }'
	grep -H . $(LANE)/route_eco*.judge

# The netlist, parasitics and constraints of the hand-off come out of the same session as the database.
# The lane is finished from its ECO round, whose layout passed sign-off's routing, drc and lvs checks
# on lane-14. LANE_FINAL_SOURCE=route finishes the routed database as it is.
LANE_FINAL_SOURCE ?= route_eco
$(LANE)/final.odb: $(LANE)/$(LANE_FINAL_SOURCE).odb flow/gcm_lane/finish.tcl $(LANE_RC)
	SOURCE_STAGE=$(LANE_FINAL_SOURCE) $(TIMED) $(OPENROAD) flow/gcm_lane/finish.tcl > $(LANE)/finish.log 2>&1 || (tail -20 $(LANE)/finish.log; false)

# GDS from the final DEF, with the platform's layer map and the cells kept as instances. The register
# files have no layout in the kit, so their cells stay empty.
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LANE_GDS_CELLS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(LANE)/final.gds: $(LANE)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LANE)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=gcm_lane -rd in_def=$(LANE)/final.def \
	  -rd in_files="$(LANE_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(LANE)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/gds.log 2>&1 || (tail -20 $(LANE)/gds.log; false)

.PHONY: lane-cts lane-route lane-final
lane-cts: $(LANE)/cts.odb
lane-route: $(LANE)/route.odb
lane-final: $(LANE)/final.odb $(LANE)/final.gds

# LANE VIEWS
# The abstract follows the outline, the pins and the M6 band rule alone, so it is written once from the
# grid database and every lane stage would give the same file. Timing views are written from the tree
# database for the top's placement, tree and routes, and from the finished lane for its ECO round and
# finish, each corner in a session of its own, because with several corners loaded the fast view takes
# the slow clock-to-output.
LANE_VIEW_STAGE ?= final
LANE_LEF := $(LANE)/views/gcm_lane.lef
LANE_LIBS := $(foreach corner,SS TT FF,$(LANE)/views/gcm_lane_$(corner).lib)
LANE_VIEWS := $(LANE_LEF) $(LANE_LIBS)
LANE_EARLY_VIEWS := $(LANE)/views_cts/gcm_lane.lef $(foreach corner,SS TT FF,$(LANE)/views_cts/gcm_lane_$(corner).lib)

$(LANE_LEF): $(LANE)/pdn.odb flow/gcm_lane/abstract.tcl flow/gcm_lane/setup.tcl
	STAGE=pdn $(TIMED) $(OPENROAD) flow/gcm_lane/abstract.tcl > $(LANE)/abstract.log 2>&1 || (tail -20 $(LANE)/abstract.log; false)

$(LANE)/views/gcm_lane_%.lib: $(LANE)/$(LANE_VIEW_STAGE).odb flow/gcm_lane/views.tcl constraints/gcm_lane.flow.sdc
	CORNER=$$(echo $* | tr A-Z a-z) STAGE=$(LANE_VIEW_STAGE) $(TIMED) $(OPENROAD) flow/gcm_lane/views.tcl > $(LANE)/views_$*.log 2>&1 || (tail -20 $(LANE)/views_$*.log; false)

$(LANE)/views_cts/gcm_lane.lef: $(LANE_LEF)
	mkdir -p $(@D)
	cp $< $@

$(LANE)/views_cts/gcm_lane_%.lib: $(LANE)/cts.odb flow/gcm_lane/views.tcl constraints/gcm_lane.flow.sdc
	CORNER=$$(echo $* | tr A-Z a-z) STAGE=cts VIEWS=$(LANE)/views_cts $(TIMED) $(OPENROAD) flow/gcm_lane/views.tcl > $(LANE)/views_cts_$*.log 2>&1 || (tail -20 $(LANE)/views_cts_$*.log; false)

lane-views: $(LANE_VIEWS)

# ENGINE PHYSICAL FLOW
ENGINE := $(BUILD)/gcm_engine

# The top is placed, clocked and routed on the lane's tree-stage views, so that it can run while the
# lane routes. Its ECO round and everything after read the finished lane's views.
EARLY := LANE_VIEWS=$(LANE)/views_cts

$(ENGINE)/floorplan.odb: $(ENGINE)/synth/gcm_engine.v $(LANE_EARLY_VIEWS) flow/gcm_engine/floorplan.tcl flow/gcm_engine/setup.tcl constraints/gcm_engine.flow.sdc $(FLOW_LIB)
	$(EARLY) $(TIMED) $(OPENROAD) flow/gcm_engine/floorplan.tcl > $(ENGINE)/floorplan.log 2>&1 || (tail -20 $(ENGINE)/floorplan.log; false)

# A committed file that the flow writes is replaced only when its content changed. Otherwise it keeps
# the date of its content (scripts/keep_dates.py), and the stages after it do not run again.
replace_if_changed = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# The bump map is committed with its generator. It follows the die outline of the floorplan.
flow/gcm_engine/bumps.csv: $(ENGINE)/floorplan.odb scripts/bump_map.tcl
	ODB=$< OUT=$@.new $(TIMED) $(OPENROAD) scripts/bump_map.tcl > $(ENGINE)/bump_map.log 2>&1 || (tail -20 $(ENGINE)/bump_map.log; false)
	$(call replace_if_changed,$@)

bumps: flow/gcm_engine/bumps.csv

$(ENGINE)/pdn.odb: $(ENGINE)/floorplan.odb flow/gcm_engine/bumps.csv flow/gcm_engine/pdn.tcl
	$(EARLY) $(TIMED) $(OPENROAD) flow/gcm_engine/pdn.tcl > $(ENGINE)/pdn.log 2>&1 || (tail -20 $(ENGINE)/pdn.log; false)

# signoff's IR sources are committed with their generator. They follow the bump map and the grid.
signoff/gcm_engine.power.toml: $(ENGINE)/pdn.odb flow/gcm_engine/bumps.csv flow/gcm_engine/bump_sources.tcl
	ODB=$< OUT=$@.new $(TIMED) $(OPENROAD) flow/gcm_engine/bump_sources.tcl > $(ENGINE)/bump_sources.log 2>&1 || (tail -20 $(ENGINE)/bump_sources.log; false)
	$(call replace_if_changed,$@)

$(ENGINE)/global.odb: $(ENGINE)/pdn.odb flow/gcm_engine/place.tcl
	$(EARLY) $(TIMED) $(OPENROAD) flow/gcm_engine/place.tcl > $(ENGINE)/place.log 2>&1 || (tail -20 $(ENGINE)/place.log; false)

$(ENGINE)/placed.odb: $(ENGINE)/global.odb flow/gcm_engine/place_detail.tcl
	$(EARLY) $(TIMED) $(OPENROAD) flow/gcm_engine/place_detail.tcl > $(ENGINE)/place_detail.log 2>&1 || (tail -20 $(ENGINE)/place_detail.log; false)

engine: $(ENGINE)/placed.odb

# ENGINE CLOCK TREE, ROUTING AND FINISH
ENGINE_RC := $(FLOW_LIB) flow/gcm_engine/setup.tcl constraints/gcm_engine.flow.sdc

$(ENGINE)/cts.odb: $(ENGINE)/placed.odb flow/gcm_engine/cts.tcl flow/lib/clock.tcl flow/lib/balance.tcl $(ENGINE_RC)
	$(EARLY) $(TIMED) $(OPENROAD) flow/gcm_engine/cts.tcl > $(ENGINE)/cts.log 2>&1 || (tail -20 $(ENGINE)/cts.log; false)

cts: lane-cts $(ENGINE)/cts.odb

$(ENGINE)/groute.odb: $(ENGINE)/cts.odb flow/gcm_engine/global_route.tcl flow/lib/clock.tcl flow/lib/balance.tcl $(ENGINE_RC)
	$(EARLY) $(TIMED) $(OPENROAD) flow/gcm_engine/global_route.tcl > $(ENGINE)/groute.log 2>&1 || (tail -20 $(ENGINE)/groute.log; false)

# The engine's detailed route runs on twelve threads, with no other run beside it.
ENGINE_ROUTE_THREADS ?= 12
$(ENGINE)/route.odb: $(ENGINE)/groute.odb flow/gcm_engine/route.tcl
	$(EARLY) THREADS=$(ENGINE_ROUTE_THREADS) $(TIMED) openroad -exit -no_init -threads $(ENGINE_ROUTE_THREADS) flow/gcm_engine/route.tcl > $(ENGINE)/route.log 2>&1 || (tail -20 $(ENGINE)/route.log; false)

# SIGN-OFF ECO
# As for the lane. The engine round reads the flow's extraction of the route once, for its starting
# figures, and extracts every step afresh.
ENGINE_ECO_THREADS ?= 12
$(ENGINE)/route.spef: $(ENGINE)/route.odb flow/lib/extract.tcl
	BLOCK=gcm_engine STAGE=route $(TIMED) $(OPENROAD) flow/lib/extract.tcl > $(ENGINE)/route_extract.log 2>&1 || (tail -20 $(ENGINE)/route_extract.log; false)

$(ENGINE)/route_eco.odb: $(ENGINE)/route.odb $(ENGINE)/route.spef $(LANE_VIEWS) flow/gcm_engine/eco.tcl flow/lib/eco.tcl $(ENGINE_RC)
	STAGE=route THREADS=$(ENGINE_ECO_THREADS) $(TIMED) openroad -exit -no_init -threads $(ENGINE_ECO_THREADS) flow/gcm_engine/eco.tcl \
	  > $(ENGINE)/route_eco.log 2>&1 || (tail -20 $(ENGINE)/route_eco.log; false)
	ECO_ROUTE_DEF=$(ENGINE)/route_eco_route STAGE=route THREADS=$(ENGINE_ECO_THREADS) openroad -exit -no_init \
	  -threads $(ENGINE_ECO_THREADS) flow/gcm_engine/eco.tcl > $(ENGINE)/route_eco_route.log 2>&1 \
	  || (tail -20 $(ENGINE)/route_eco_route.log; false)
	ECO_MERGE=$(ENGINE)/route_eco_route STAGE=route openroad -exit -no_init -threads 1 flow/gcm_engine/eco.tcl \
	  > $(ENGINE)/route_eco_merge.log 2>&1 || (tail -20 $(ENGINE)/route_eco_merge.log; false)

# Cells that the round left off their sites are legalized and their nets routed again in place.
$(ENGINE)/route_legal.odb: $(ENGINE)/route_eco.odb flow/gcm_engine/eco_legal.tcl $(ENGINE_RC)
	THREADS=$(ENGINE_ECO_THREADS) $(TIMED) openroad -exit -no_init -threads $(ENGINE_ECO_THREADS) flow/gcm_engine/eco_legal.tcl > $(ENGINE)/route_legal.log 2>&1 \
	  || (tail -20 $(ENGINE)/route_legal.log; false)

ENGINE_FINAL_SOURCE ?= route_legal
$(ENGINE)/final.odb: $(ENGINE)/$(ENGINE_FINAL_SOURCE).odb $(LANE_VIEWS) flow/gcm_engine/finish.tcl $(ENGINE_RC)
	SOURCE_STAGE=$(ENGINE_FINAL_SOURCE) $(TIMED) $(OPENROAD) flow/gcm_engine/finish.tcl > $(ENGINE)/finish.log 2>&1 || (tail -20 $(ENGINE)/finish.log; false)

# The engine's GDS takes the lanes from the lane's own GDS. The state, key and tag macros have no
# layout in the kit, so their cells stay empty. The lane's via cells get a prefix first: the lane and
# the top name their generated vias alike (VIA45_1_2_58_58 is 120 x 96 nm of M4 in the lane and
# 104 x 24 nm in the top), and in the merge by cell name the lane's would replace the top's.
ENGINE_LEFS := $(LANE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE)/views/gcm_lane.lef

$(ENGINE)/lane_merge.gds: $(LANE)/final.gds scripts/gds_prefix.py
	mkdir -p $(@D)
	klayout -zz -r scripts/gds_prefix.py -rd in_file=$< -rd out_file=$@ -rd top=gcm_lane -rd prefix=gcm_lane_ \
	  -rd library="$(LANE_GDS_CELLS)" -rd keep=fakeregfile_64x64 > $(ENGINE)/lane_merge.log 2>&1 || (tail -20 $(ENGINE)/lane_merge.log; false)
	tail -1 $(ENGINE)/lane_merge.log

$(ENGINE)/final.gds: $(ENGINE)/final.odb $(ENGINE)/lane_merge.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ENGINE)/klayout.lyt --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=gcm_engine -rd in_def=$(ENGINE)/final.def \
	  -rd in_files="$(LANE_GDS_CELLS) $(ENGINE)/lane_merge.gds" -rd seal_file= -rd layer_map= -rd tech_file=$(ENGINE)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/gds.log 2>&1 || (tail -20 $(ENGINE)/gds.log; false)

# ENGINE VIEWS
# As for the lane, one corner a session.
ENGINE_VIEWS := $(ENGINE)/views/gcm_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/gcm_engine_$(corner).lib)

$(ENGINE)/views/gcm_engine.lef: $(ENGINE)/final.odb flow/gcm_engine/abstract.tcl
	$(TIMED) $(OPENROAD) flow/gcm_engine/abstract.tcl > $(ENGINE)/abstract.log 2>&1 || (tail -20 $(ENGINE)/abstract.log; false)

$(ENGINE)/views/gcm_engine_%.lib: $(ENGINE)/final.odb flow/gcm_engine/views.tcl $(ENGINE_RC)
	CORNER=$$(echo $* | tr A-Z a-z) $(TIMED) $(OPENROAD) flow/gcm_engine/views.tcl > $(ENGINE)/views_$*.log 2>&1 || (tail -20 $(ENGINE)/views_$*.log; false)

.PHONY: engine-cts engine-route engine-final
engine-cts: $(ENGINE)/cts.odb
engine-route: $(ENGINE)/route.odb
engine-final: $(ENGINE)/final.odb $(ENGINE)/final.gds $(ENGINE_VIEWS) signoff/gcm_engine.power.toml

# A timing ECO round on the named routed stage of either level, for example make eco BLOCK=gcm_lane
# STAGE=route, with its extracted parasitics in build/BLOCK/STAGE.spef.
eco:
	STAGE=$(STAGE) $(TIMED) $(OPENROAD) flow/$(BLOCK)/eco.tcl > $(BUILD)/$(BLOCK)/$(STAGE)_eco.log 2>&1 || (tail -20 $(BUILD)/$(BLOCK)/$(STAGE)_eco.log; false)

# IR ESTIMATES
ir: $(LANE)/placed.odb $(ENGINE)/placed.odb
	$(TIMED) $(OPENROAD) flow/gcm_lane/ir.tcl > $(LANE)/ir.log 2>&1 || (tail -20 $(LANE)/ir.log; false)
	$(TIMED) $(OPENROAD) flow/gcm_engine/ir.tcl > $(ENGINE)/ir.log 2>&1 || (tail -20 $(ENGINE)/ir.log; false)

# CHECKS
# ci-flow takes the lane from RTL through global placement. Its database is the one that
# 'signoff run signoff/gcm_lane.toml --early' reads.
ci-flow: $(LANE)/global.odb
	BLOCK=gcm_lane ODB=$(LANE)/global.odb $(TIMED) $(OPENROAD) scripts/check_flow.tcl | tee $(LANE)/check_flow.log | tail -8
	BLOCK=gcm_lane ODB=$(LANE)/global.odb $(TIMED) $(OPENROAD) scripts/check_floorplan.tcl | tee $(LANE)/check_floorplan.log | tail -8

check-floorplan: $(LANE)/placed.odb $(ENGINE)/placed.odb
	BLOCK=gcm_lane ODB=$(LANE)/placed.odb $(TIMED) $(OPENROAD) scripts/check_floorplan.tcl | tee $(LANE)/check_floorplan.log | tail -8
	BLOCK=gcm_engine ODB=$(ENGINE)/placed.odb $(TIMED) $(OPENROAD) scripts/check_floorplan.tcl | tee $(ENGINE)/check_floorplan.log | tail -8

# CI, MODEL CHECKING AND OWN CHECKS
include mk/ci.mk
include mk/checks.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/pictures.mk

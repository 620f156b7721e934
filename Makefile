NUM_THREADS ?= 4
PERIOD_PS ?= 8474

YOSYS ?= yosys
OPENROAD ?= openroad

LANE := sondrio_lane
TOP := sondrio_ref

files_of = $(shell jq -r '.files[]' $(1))
includes_of = $(shell jq -r '.inc[]' $(1))
module_of = $(or $(MODULE_$(1)),$(1))
include_files_of = $(foreach folder,$(call includes_of,$(1)),$(wildcard $(folder)/*.svh))
DESIGN_sondrio_lane := designs/sondrio_lane.json
DESIGN_sondrio_ref := design.json
SDC_sondrio_lane ?= flow/sdc/sondrio_lane.func.sdc
SDC_sondrio_ref ?= flow/sdc/sondrio_ref.func.sdc

# the top reads the placed lane as a macro
LANE_VIEWS := build/$(LANE)/views
BLACKBOXES_sondrio_ref := $(LANE)
EXTRA_LEF_sondrio_ref := $(LANE_VIEWS)/$(LANE).lef
EXTRA_LIB_slow_sondrio_ref := $(LANE_VIEWS)/$(LANE)_slow.lib
EXTRA_LIB_fast_sondrio_ref := $(LANE_VIEWS)/$(LANE)_fast.lib
EXTRA_GDS_sondrio_ref := build/$(LANE)/6_final.gds
VIEWS_sondrio_ref := $(EXTRA_LEF_sondrio_ref) $(EXTRA_LIB_slow_sondrio_ref) $(EXTRA_LIB_fast_sondrio_ref)
VIEWS_HASH_sondrio_ref := $(LANE_VIEWS)/views.hash

KEEP_UNITS_sondrio_lane := 1

# each level's last stage, which sign-off and the hand-off read
FINAL_sondrio_lane := 6_final
FINAL_sondrio_ref := 7_eco

STAMP := scripts/stamp.sh
SETUP = flow/common/setup.tcl flow/$*/settings.tcl

export NUM_THREADS

# layout pictures come from a headless session
export QT_QPA_PLATFORM := offscreen

define run_openroad
	@mkdir -p build/$*/logs
	LEVEL=$(call module_of,$*) BUILD_DIR=build/$* SDC_FILE=$(SDC_$*) \
	EXTRA_LEF="$(EXTRA_LEF_$*)" EXTRA_LIB_slow="$(EXTRA_LIB_slow_$*)" EXTRA_LIB_fast="$(EXTRA_LIB_fast_$*)" \
	$(2) /usr/bin/time -f '%e s, %M kB' -o build/$*/logs/$(1).time \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$*/$(3).tcl > build/$*/logs/$(1).log 2>&1 \
	  || { tail -20 build/$*/logs/$(1).log; exit 1; }
	@echo "$* $(1): $$(cat build/$*/logs/$(1).time)"
endef

# arguments: view, corner, lane level, its stage
define run_views
	@mkdir -p build/$(3)/logs
	LEVEL=$(LANE) BUILD_DIR=build/$(3) SDC_FILE=$(SDC_$(3)) CORNERS=$(2) VIEW=$(1) VIEW_STAGE=$(4) \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) $(or $(VIEWS_TCL_$(3)),flow/common/views.tcl) \
	  > build/$(3)/logs/views_$(1)_$(2).log 2>&1 || { tail -20 build/$(3)/logs/views_$(1)_$(2).log; exit 1; }
endef

.PHONY: all handoff grid-top pins-top synth-lane floorplan-lane gpl-lane place-lane views-lane cts-lane grt-lane route-lane final-lane \
        synth-top floorplan-top gpl-top place-top cts-top grt-top route-top final-top signoff signoff-lane signoff-top \
        release clean-flow FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: place-lane place-top

synth-lane: build/$(LANE)/1_synth.v
floorplan-lane: build/$(LANE)/2_2_pdn.odb
gpl-lane: build/$(LANE)/3_1_gpl.odb
place-lane: build/$(LANE)/3_2_place.odb
views-lane: $(LANE_VIEWS)/$(LANE).lef $(LANE_VIEWS)/$(LANE)_slow.lib $(LANE_VIEWS)/$(LANE)_typ.lib $(LANE_VIEWS)/$(LANE)_fast.lib
cts-lane: build/$(LANE)/4_cts.odb
grt-lane: build/$(LANE)/5_1_grt.odb
route-lane: build/$(LANE)/5_2_route.odb
final-lane: build/$(LANE)/6_final.gds

synth-top: build/$(TOP)/1_synth.v
floorplan-top: build/$(TOP)/2_2_pdn.odb
gpl-top: build/$(TOP)/3_1_gpl.odb
place-top: build/$(TOP)/3_2_place.odb
cts-top: build/$(TOP)/4_cts.odb
grt-top: build/$(TOP)/5_1_grt.odb
route-top: build/$(TOP)/5_2_route.odb
final-top: build/$(TOP)/7_eco.gds

# synthesis, keyed on the RTL part of the design file alone, so a bench edit rebuilds nothing
build/%/1_synth.key: FORCE
	@STAMP_VALUES="$(PERIOD_PS) $(BLACKBOXES_$*) $(KEEP_UNITS_$*) $$(jq -cS '{top, files, inc}' $(DESIGN_$*))" \
	  $(STAMP) $@ $(call files_of,$(DESIGN_$*)) $(call include_files_of,$(DESIGN_$*)) flow/common/synth.tcl

# later stages read 1_synth.hash, which moves only when the netlist's content moves, so an RTL edit
# that leaves the netlist byte for byte the same rebuilds no layout
build/%/1_synth.v: build/%/1_synth.key
	@mkdir -p build/$*/logs
	@sha256sum build/$*/1_synth.v > build/$*/1_synth.before 2>/dev/null || echo none > build/$*/1_synth.before
	LEVEL=$(call module_of,$*) BUILD_DIR=build/$* PERIOD_PS=$(PERIOD_PS) BLACKBOXES="$(BLACKBOXES_$*)" KEEP_UNITS=$(KEEP_UNITS_$*) \
	RTL_FILES="$(call files_of,$(DESIGN_$*))" RTL_INC="$(call includes_of,$(DESIGN_$*))" \
	/usr/bin/time -f '%e s, %M kB' -o build/$*/logs/1_synth.time \
	$(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/common/synth.tcl
	@if [ -f build/$*/1_synth.hash ] && sha256sum build/$*/1_synth.v | cmp -s - build/$*/1_synth.before; then \
	  echo "$* 1_synth: netlist unchanged"; else cp build/$*/1_synth.key build/$*/1_synth.hash; fi
	@echo "$* 1_synth: $$(cat build/$*/logs/1_synth.time)"
	@cat build/$*/reports/synth_cells.rpt

# floorplan and power grid
build/%/2_1_floorplan.hash: build/%/1_synth.v $$(VIEWS_$$*) FORCE
	@$(STAMP) $@ build/$*/1_synth.hash $(VIEWS_HASH_$*) $(SETUP) flow/$*/floorplan.tcl $(SDC_$*) $(SDC_MODES_$*)

build/%/2_1_floorplan.odb: build/%/2_1_floorplan.hash
	$(call run_openroad,2_1_floorplan,,floorplan)

build/%/2_2_pdn.hash: build/%/2_1_floorplan.odb FORCE
	@$(STAMP) $@ build/$*/2_1_floorplan.hash $(SETUP) flow/$*/pdn.tcl

build/%/2_2_pdn.odb: build/%/2_2_pdn.hash
	$(call run_openroad,2_2_pdn,,pdn)

# placement
build/%/3_1_gpl.hash: build/%/2_2_pdn.odb FORCE
	@$(STAMP) $@ build/$*/2_2_pdn.hash $(SETUP) flow/$*/place.tcl flow/common/scan.tcl

# a constraint that matches nothing stops the flow too
build/%/3_1_gpl.odb: build/%/3_1_gpl.hash
	$(call run_openroad,3_1_gpl,PLACE_STEP=global,place)
	@! grep "WARNING STA.*not found" build/$*/logs/3_1_gpl.log || { rm -f $@; exit 1; }

build/%/3_2_place.hash: build/%/3_1_gpl.odb FORCE
	@$(STAMP) $@ build/$*/3_1_gpl.hash

build/%/3_2_place.odb: build/%/3_2_place.hash
	$(call run_openroad,3_2_place,PLACE_STEP=detail,place)

# clock tree and routing
build/%/4_cts.hash: build/%/3_2_place.odb FORCE
	@$(STAMP) $@ build/$*/3_2_place.hash $(SETUP) flow/$*/cts.tcl $(wildcard flow/$*/clock_balance.tcl) $(VIEWS_HASH_$*)

build/%/4_cts.odb: build/%/4_cts.hash
	$(call run_openroad,4_cts,LANE_INSERTION=$(LANE_VIEWS)/$(LANE)_slow.insertion,cts)

build/%/5_1_grt.hash: build/%/4_cts.odb FORCE
	@$(STAMP) $@ build/$*/4_cts.hash $(SETUP) flow/$*/route.tcl $(wildcard flow/$*/trunk_guides.tcl) $(REPAIR_$*)

build/%/5_1_grt.odb: build/%/5_1_grt.hash
	$(call run_openroad,5_1_grt,ROUTE_STEP=global,route)

build/%/5_2_route.hash: build/%/5_1_grt.odb FORCE
	@$(STAMP) $@ build/$*/5_1_grt.hash flow/$*/route.tcl $(wildcard flow/$*/trunk_guides.tcl) $(REPAIR_$*)

build/%/5_2_route.odb: build/%/5_2_route.hash
	$(call run_openroad,5_2_route,ROUTE_STEP=detail,route)

# repair on extracted parasitics
build/%/5_3_eco.hash: build/%/5_2_route.odb FORCE
	@$(STAMP) $@ build/$*/5_2_route.hash $(SETUP) flow/common/eco.tcl $(wildcard flow/$*/clock_balance.tcl)

build/%/5_3_eco.odb: build/%/5_3_eco.hash
	$(call run_openroad,5_3_eco,LANE_INSERTION=$(LANE_VIEWS)/$(LANE)_slow.insertion,../common/eco)

# metal fill and hand-off views
build/%/6_final.hash: build/%/5_3_eco.odb FORCE
	@$(STAMP) $@ build/$*/5_3_eco.hash $(SETUP) flow/common/final.tcl

build/%/6_final.odb: build/%/6_final.hash
	$(call run_openroad,6_final,,../common/final)

# the stream carries a fixed date, so the same layout gives the same bytes
build/%/6_gds.hash: build/%/6_final.odb $$(EXTRA_GDS_$$*) FORCE
	@$(STAMP) $@ build/$*/6_final.hash flow/common/gds.sh scripts/gds_dates.py $(EXTRA_GDS_$*)

build/%/6_final.gds: build/%/6_gds.hash
	EXTRA_LEF="$(EXTRA_LEF_$*)" EXTRA_GDS="$(EXTRA_GDS_$*)" flow/common/gds.sh $(call module_of,$*) build/$* \
	  > build/$*/logs/6_gds.log 2>&1 || { tail -20 build/$*/logs/6_gds.log; exit 1; }
	@grep -q "\[ERROR\]" build/$*/logs/6_gds.log && { grep "\[ERROR\]" build/$*/logs/6_gds.log | head; rm -f $@; exit 1; } || true
	@echo "$* 6_gds: written"

# the top's last repairs on the filled database, from what sign-off found after the repair stage
build/$(TOP)/7_eco.hash: build/$(TOP)/6_final.odb FORCE
	@$(STAMP) $@ build/$(TOP)/6_final.hash flow/common/setup.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/final_eco.tcl

build/$(TOP)/7_eco.odb: build/%/7_eco.odb: build/%/7_eco.hash
	$(call run_openroad,7_eco,,final_eco)

build/$(TOP)/7_gds.hash: build/$(TOP)/7_eco.odb $(EXTRA_GDS_$(TOP)) FORCE
	@$(STAMP) $@ build/$(TOP)/7_eco.hash flow/common/gds.sh scripts/gds_dates.py $(EXTRA_GDS_$(TOP))

build/$(TOP)/7_eco.gds: build/%/7_eco.gds: build/%/7_gds.hash
	EXTRA_LEF="$(EXTRA_LEF_$*)" EXTRA_GDS="$(EXTRA_GDS_$*)" flow/common/gds.sh $* build/$* 7_eco \
	  > build/$*/logs/7_gds.log 2>&1 || { tail -20 build/$*/logs/7_gds.log; exit 1; }
	@grep -q "\[ERROR\]" build/$*/logs/7_gds.log && { grep "\[ERROR\]" build/$*/logs/7_gds.log | head; rm -f $@; exit 1; } || true
	@echo "$* 7_gds: written"

# lane views for the top, one corner a session
# the routed lane gives the views; the placed one can stand in while the lane is routed
LANE_VIEW_STAGE ?= 6_final
$(LANE_VIEWS)/views.hash: build/$(LANE)/$(LANE_VIEW_STAGE).odb FORCE
	@STAMP_VALUES="$(LANE_VIEW_STAGE)" $(STAMP) $@ build/$(LANE)/$(LANE_VIEW_STAGE).hash flow/common/views.tcl scripts/lef_antenna.py

$(LANE_VIEWS)/$(LANE).lef: $(LANE_VIEWS)/views.hash
	$(call run_views,lef,slow,$(LANE),$(LANE_VIEW_STAGE))

$(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_VIEWS)/views.hash
	$(call run_views,lib,$*,$(LANE),$(LANE_VIEW_STAGE))

# the top's supply grid on the placed database, fed at its taps with each lane at its signed power,
# judged before routing: static drop, current density at 1.25 times peak, and each tap's share
LANE_POWER_MW ?= 43.09
grid-top: build/$(TOP)/3_2_place.odb
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP) SDC_FILE=$(SDC_$(TOP)) CORNERS=typ LANE_POWER_MW=$(LANE_POWER_MW) \
	EXTRA_LEF="$(EXTRA_LEF_$(TOP))" EXTRA_LIB_typ=$(LANE_VIEWS)/$(LANE)_typ.lib \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(TOP)/grid_check.tcl > build/$(TOP)/logs/grid.log 2>&1 \
	  || { tail -20 build/$(TOP)/logs/grid.log; exit 1; }
	@grep -A9 "IR report" build/$(TOP)/logs/grid.log | grep "^Net\|Percentage"
	python3 scripts/check_em.py build/$(TOP)/grid --taps-from-pins --report build/$(TOP)/reports/grid.em.rpt

# drive of the map macros' input pins on the final extraction
pins-top: build/$(TOP)/$(FINAL_$(TOP)).odb
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP) SDC_FILE=$(SDC_$(TOP)) STAGE=$(FINAL_$(TOP)) SPEF=build/$(TOP)/$(FINAL_$(TOP)).spef \
	PIN_SLEW_LIMIT=0.5952 EXTRA_LEF="$(EXTRA_LEF_$(TOP))" \
	EXTRA_LIB_slow=$(EXTRA_LIB_slow_$(TOP)) EXTRA_LIB_fast=$(EXTRA_LIB_fast_$(TOP)) \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(TOP)/sram_pins.tcl > build/$(TOP)/logs/pins.log 2>&1 \
	  || { tail -20 build/$(TOP)/logs/pins.log; exit 1; }
	@tail -6 build/$(TOP)/logs/pins.log

# hand-off views of both levels
# they are written from the final databases as they stand and never rebuild a stage, so the GDS is
# the file that sign-off checked
HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR ?= build/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
handoff_views = $(1).gds $(1).lef $(1).v $(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

# the top's timing models take the lane's from the same hand-off
HANDOFF_LIBS_sondrio_ref := $(foreach corner,$(HANDOFF_CORNERS),EXTRA_LIB_$(corner)=$(HANDOFF_DIR)/$(LANE)/$(LANE)_$(corner).lib)

define run_handoff
	LEVEL=$* BUILD_DIR=build/$* FINAL_STAGE=$(FINAL_$*) HANDOFF_DIR=$(HANDOFF_DIR)/$* STEP=$(1) CORNERS="$(2)" MODE=$(3) \
	SDC_FILE=flow/sdc/$*.$(3).sdc EXTRA_LEF="$(EXTRA_LEF_$*)" $(HANDOFF_LIBS_$*) \
	/usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_DIR)/$*/logs/$(4).time \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/common/handoff.tcl > $(HANDOFF_DIR)/$*/logs/$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$*/logs/$(4).log; exit 1; }
	@echo "$* handoff $(4): $$(cat $(HANDOFF_DIR)/$*/logs/$(4).time)"
endef

handoff: $(HANDOFF_DIR)/$(LANE)/manifest.json $(HANDOFF_DIR)/$(TOP)/manifest.json

$(HANDOFF_DIR)/$(TOP)/manifest.json: $(HANDOFF_DIR)/$(LANE)/manifest.json

$(HANDOFF_DIR)/%/manifest.json: FORCE
	@mkdir -p $(HANDOFF_DIR)/$*/logs
	rm -f $(addprefix $(HANDOFF_DIR)/$*/,$(call handoff_views,$*) manifest.json)
	cp build/$*/$(FINAL_$*).gds $(HANDOFF_DIR)/$*/$*.gds
	$(call run_handoff,views,typ,func,views)
	$(call run_handoff,lib,slow,func,lib_slow)
	$(call run_handoff,lib,typ,func,lib_typ)
	$(call run_handoff,lib,fast,func,lib_fast)
	$(call run_handoff,sdc,$(HANDOFF_CORNERS),func,sdc_func)
	$(call run_handoff,sdc,$(HANDOFF_CORNERS),shift,sdc_shift)
	$(call run_handoff,sdc,$(HANDOFF_CORNERS),mbist,sdc_mbist)
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/$* $(call handoff_views,$*) \
	  --signoff-report $(SIGNOFF_DIR)/$*/report.json --signed-gds build/$*/$(FINAL_$*).gds \
	  $(foreach mode,$(HANDOFF_MODES),--sdc flow/sdc/$*.$(mode).sdc)

# sign-off of both levels from their GDS, then the own checks, ending with every verdict
# the lane's run goes on while the top is built (make -j2), and the top's run reads the lane's report
# and all three of the lane's timing views
# the top's DRC decks take 7 to 17 GB each and run as many at once as the run has cores, so the top
# runs on fewer cores than the lane unless it runs alone
TOP_SIGNOFF_CORES ?= 2
LANE_SIGNOFF_CORES ?= $(NUM_THREADS)
signoff-lane: build/$(LANE)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/$(LANE).toml -j $(LANE_SIGNOFF_CORES) > build/signoff/$(LANE).log 2>&1; echo $$? > build/signoff/$(LANE).status
	@tail -1 build/signoff/$(LANE).log

signoff-top: build/$(TOP)/7_eco.gds $(VIEWS_sondrio_ref) $(LANE_VIEWS)/$(LANE)_typ.lib signoff-lane
	signoff run signoff/$(TOP).toml -j $(TOP_SIGNOFF_CORES) > build/signoff/$(TOP).log 2>&1; echo $$? > build/signoff/$(TOP).status
	@tail -1 build/signoff/$(TOP).log

signoff: signoff-lane signoff-top
	scripts/own_checks.sh; status=$$?; \
	echo "=== signoff"; grep -h "^SIGNOFF" build/signoff/$(LANE).log build/signoff/$(TOP).log; \
	if grep -q "^SIGNOFF PASS" build/signoff/$(LANE).log && grep -q "^SIGNOFF PASS" build/signoff/$(TOP).log; then exit $$status; else exit 1; fi

# the release bars on the layouts that make signoff judged, each level in a folder of its own
release:
	@mkdir -p build/release
	signoff run signoff/$(LANE).toml --release --out build/release/$(LANE) -j $(LANE_SIGNOFF_CORES) \
	  > build/release/$(LANE).log 2>&1; tail -1 build/release/$(LANE).log
	signoff run signoff/$(TOP).toml --release --out build/release/$(TOP) -j $(TOP_SIGNOFF_CORES) \
	  > build/release/$(TOP).log 2>&1; tail -1 build/release/$(TOP).log
	grep -q "^SIGNOFF PASS" build/release/$(LANE).log && grep -q "^SIGNOFF PASS" build/release/$(TOP).log

# eight-channel build, beside the released four-channel one: same modules and constraints, its own
# design files, flow scripts and build folders
LANE_X8 := sondrio_lane_x8
TOP_X8 := sondrio_ref_x8
MODULE_sondrio_lane_x8 := $(LANE)
MODULE_sondrio_ref_x8 := $(TOP)
DESIGN_sondrio_lane_x8 := designs/sondrio_lane_x8.json
DESIGN_sondrio_ref_x8 := designs/sondrio_ref_x8.json
# the lane has its own constraints, which carry the lane boundary budget; each stage that reads a mode's
# file is keyed on all three
SDC_sondrio_lane_x8 ?= flow/sdc/sondrio_lane_x8.func.sdc
SDC_MODES_sondrio_lane_x8 := $(foreach mode,shift mbist,flow/sdc/sondrio_lane_x8.$(mode).sdc)
SDC_sondrio_ref_x8 ?= flow/sdc/sondrio_ref.func.sdc
KEEP_UNITS_sondrio_lane_x8 := 1

# the top reads the eight-channel lane's final layout; an earlier stage's views can stand in while it is routed
LANE_X8_VIEWS := build/$(LANE_X8)/views
LANE_X8_VIEW_STAGE ?= 6_final
BLACKBOXES_sondrio_ref_x8 := $(LANE)
EXTRA_LEF_sondrio_ref_x8 := $(LANE_X8_VIEWS)/$(LANE).lef
EXTRA_LIB_slow_sondrio_ref_x8 := $(LANE_X8_VIEWS)/$(LANE)_slow.lib
EXTRA_LIB_fast_sondrio_ref_x8 := $(LANE_X8_VIEWS)/$(LANE)_fast.lib
VIEWS_sondrio_ref_x8 := $(EXTRA_LEF_sondrio_ref_x8) $(EXTRA_LIB_slow_sondrio_ref_x8) $(EXTRA_LIB_fast_sondrio_ref_x8)
VIEWS_HASH_sondrio_ref_x8 := $(LANE_X8_VIEWS)/views.hash
EXTRA_GDS_sondrio_ref_x8 := build/$(LANE_X8)/6_final.gds

.PHONY: synth-lane-x8 floorplan-lane-x8 gpl-lane-x8 place-lane-x8 views-lane-x8 cts-lane-x8 grt-lane-x8 route-lane-x8 \
        final-lane-x8 synth-top-x8 floorplan-top-x8 gpl-top-x8 place-top-x8 cts-top-x8 grt-top-x8 route-top-x8 final-top-x8

synth-lane-x8: build/$(LANE_X8)/1_synth.v
floorplan-lane-x8: build/$(LANE_X8)/2_2_pdn.odb
gpl-lane-x8: build/$(LANE_X8)/3_1_gpl.odb
place-lane-x8: build/$(LANE_X8)/3_2_place.odb
views-lane-x8: $(LANE_X8_VIEWS)/$(LANE).lef $(LANE_X8_VIEWS)/$(LANE)_slow.lib $(LANE_X8_VIEWS)/$(LANE)_typ.lib $(LANE_X8_VIEWS)/$(LANE)_fast.lib
cts-lane-x8: build/$(LANE_X8)/4_cts.odb
grt-lane-x8: build/$(LANE_X8)/5_1_grt.odb
route-lane-x8: build/$(LANE_X8)/5_2_route.odb
final-lane-x8: build/$(LANE_X8)/6_final.gds

synth-top-x8: build/$(TOP_X8)/1_synth.v
floorplan-top-x8: build/$(TOP_X8)/2_2_pdn.odb
gpl-top-x8: build/$(TOP_X8)/3_1_gpl.odb
place-top-x8: build/$(TOP_X8)/3_2_place.odb
cts-top-x8: build/$(TOP_X8)/4_cts.odb
grt-top-x8: build/$(TOP_X8)/5_1_grt.odb
route-top-x8: build/$(TOP_X8)/5_2_route.odb
final-top-x8: build/$(TOP_X8)/6_final.gds

# the eight-channel levels' repair and fill stages run their own copies of the released scripts, since
# those are stamped into the released stages; the procedures that both levels' repair stages use are one file
X8_LEVELS := $(LANE_X8) $(TOP_X8)
X8_REPAIR := flow/common_x8/repair.tcl
REPAIR_$(LANE_X8) := $(X8_REPAIR)
$(X8_LEVELS:%=build/%/4_cts.odb): build/%/4_cts.odb: build/%/4_cts.hash
	$(call run_openroad,4_cts,LANE_INSERTION=$(LANE_X8_VIEWS)/$(LANE)_slow.insertion,cts)

$(X8_LEVELS:%=build/%/5_3_eco.hash): build/%/5_3_eco.hash: build/%/5_2_route.odb FORCE
	@$(STAMP) $@ build/$*/5_2_route.hash $(SETUP) flow/$*/eco.tcl scripts/scale_spef.py $(wildcard flow/$*/clock_balance.tcl) \
	  $(wildcard flow/$*/trunk_guides.tcl) $(X8_REPAIR) $(wildcard flow/$*/reroute.tcl flow/$*/antenna.tcl)

$(X8_LEVELS:%=build/%/5_3_eco.odb): build/%/5_3_eco.odb: build/%/5_3_eco.hash
	$(call run_openroad,5_3_eco,LANE_INSERTION=$(LANE_X8_VIEWS)/$(LANE)_slow.insertion,eco)

# each level's last electrical repair on its repaired database, ahead of fill
X8_REPAIRED_$(LANE_X8) := 5_4_eco
X8_REPAIRED_$(TOP_X8) := 5_7_eco
$(X8_LEVELS:%=build/%/5_4_eco.hash): build/%/5_4_eco.hash: build/%/5_3_eco.odb FORCE
	@$(STAMP) $@ build/$*/5_3_eco.hash $(SETUP) flow/$*/electrical.tcl scripts/scale_spef.py \
	  $(wildcard flow/$*/trunk_guides.tcl flow/$*/clock_balance.tcl) $(X8_REPAIR) $(wildcard flow/$*/reroute.tcl flow/$*/antenna.tcl)

$(X8_LEVELS:%=build/%/5_4_eco.odb): build/%/5_4_eco.odb: build/%/5_4_eco.hash
	$(call run_openroad,5_4_eco,,electrical)

# the top's scan repair on its electrically repaired database, against sign-off's scan budgets
build/$(TOP_X8)/5_5_eco.hash: build/%/5_5_eco.hash: build/%/5_4_eco.odb FORCE
	@$(STAMP) $@ build/$*/5_4_eco.hash $(SETUP) flow/$*/scan_eco.tcl flow/$*/scan_repair.tcl scripts/scale_spef.py \
	  flow/$*/trunk_guides.tcl flow/$*/clock_balance.tcl $(X8_REPAIR) flow/$*/reroute.tcl flow/$*/antenna.tcl

build/$(TOP_X8)/5_5_eco.odb: build/%/5_5_eco.odb: build/%/5_5_eco.hash
	$(call run_openroad,5_5_eco,,scan_eco)

# and its last repairs, with the routing of the nets that they leave alone kept
build/$(TOP_X8)/5_6_eco.hash: build/%/5_6_eco.hash: build/%/5_5_eco.odb FORCE
	@$(STAMP) $@ build/$*/5_5_eco.hash $(SETUP) flow/$*/final_eco.tcl flow/$*/scan_repair.tcl scripts/scale_spef.py \
	  flow/$*/trunk_guides.tcl flow/$*/clock_balance.tcl $(X8_REPAIR) flow/$*/antenna.tcl

build/$(TOP_X8)/5_6_eco.odb: build/%/5_6_eco.odb: build/%/5_6_eco.hash
	$(call run_openroad,5_6_eco,,final_eco)

# and a clock buffer at each register clock pin near sign-off's clock slew bar, in the typical corner
build/$(TOP_X8)/5_7_eco.hash: build/%/5_7_eco.hash: build/%/5_6_eco.odb FORCE
	@$(STAMP) $@ build/$*/5_6_eco.hash $(SETUP) flow/$*/clock_eco.tcl scripts/scale_spef.py flow/$*/trunk_guides.tcl \
	  flow/$*/clock_balance.tcl $(X8_REPAIR) flow/$*/antenna.tcl $(LANE_X8_VIEWS)/$(LANE)_typ.lib

build/$(TOP_X8)/5_7_eco.odb: build/%/5_7_eco.odb: build/%/5_7_eco.hash
	$(call run_openroad,5_7_eco,CORNERS=typ EXTRA_LIB_typ=$(LANE_X8_VIEWS)/$(LANE)_typ.lib,clock_eco)

$(X8_LEVELS:%=build/%/6_final.hash): build/%/6_final.hash: build/%/$$(X8_REPAIRED_$$*).odb FORCE
	@$(STAMP) $@ build/$*/$(X8_REPAIRED_$*).hash $(SETUP) flow/$*/final.tcl

$(X8_LEVELS:%=build/%/6_final.odb): build/%/6_final.odb: build/%/6_final.hash
	$(call run_openroad,6_final,REPAIRED_STAGE=$(X8_REPAIRED_$*),final)

# the eight-channel top's grid on its placed database, judged as grid-top judges the released one: each lane at
# the power of the eight-channel lane's own grid check, and the top's own cells from the top testbench's
# workload on the placed netlist, with the lanes as RTL
LANE_X8_POWER_REPORT := build/$(LANE_X8)/reports/grid.power.rpt
TOP_X8_WORKLOAD := tests/cases_x8/workload.txt
.PHONY: grid-top-x8
build/$(TOP_X8)/activity/top.saif: build/$(TOP_X8)/3_2_place.odb tb/sondrio_tb.sv $(TOP_X8_WORKLOAD) flow/$(TOP_X8)/activity.sh \
                                   $(call files_of,$(DESIGN_$(LANE_X8)))
	@mkdir -p build/$(TOP_X8)/logs
	flow/$(TOP_X8)/activity.sh build/$(TOP_X8) 3_2_place $(TOP_X8_WORKLOAD) $(EXTRA_LEF_$(TOP_X8)) \
	  > build/$(TOP_X8)/logs/activity.log 2>&1 || { rm -f $@; tail -20 build/$(TOP_X8)/logs/activity.log; exit 1; }
	@grep "^FIGURE\|^BENCH" build/$(TOP_X8)/logs/activity.log

grid-top-x8: build/$(TOP_X8)/activity/top.saif
	@grep -q "grid power [0-9.]* mW" $(LANE_X8_POWER_REPORT) || { echo "no lane power in $(LANE_X8_POWER_REPORT): make grid-lane-x8"; exit 1; }
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP_X8) SDC_FILE=$(SDC_$(TOP_X8)) CORNERS=typ \
	LANE_POWER_MW=$$(sed -n 's/.*grid power \([0-9.]*\) mW.*/\1/p' $(LANE_X8_POWER_REPORT)) ACTIVITY_FILE=$< \
	EXTRA_LEF="$(EXTRA_LEF_$(TOP_X8))" EXTRA_LIB_typ=$(LANE_X8_VIEWS)/$(LANE)_typ.lib \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(TOP_X8)/grid_check.tcl > build/$(TOP_X8)/logs/grid.log 2>&1 \
	  || { tail -20 build/$(TOP_X8)/logs/grid.log; exit 1; }
	@grep "^power:" build/$(TOP_X8)/logs/grid.log
	@grep -A9 "IR report" build/$(TOP_X8)/logs/grid.log | grep "^Net\|Percentage"
	python3 scripts/check_em.py build/$(TOP_X8)/grid --taps-from-pins --report build/$(TOP_X8)/reports/grid.em.rpt

# the eight-channel lane's views are written from its extraction scaled as sign-off scales it for each corner
VIEWS_TCL_$(LANE_X8) := flow/$(LANE_X8)/views.tcl
$(LANE_X8_VIEWS)/views.hash: build/$(LANE_X8)/$(LANE_X8_VIEW_STAGE).odb FORCE
	@STAMP_VALUES="$(LANE_X8_VIEW_STAGE)" $(STAMP) $@ build/$(LANE_X8)/$(LANE_X8_VIEW_STAGE).hash $(VIEWS_TCL_$(LANE_X8)) \
	  flow/common/setup.tcl scripts/scale_spef.py scripts/lef_antenna.py flow/$(LANE_X8)/budget.tcl scripts/lane_view_limits.py

$(LANE_X8_VIEWS)/$(LANE).lef: $(LANE_X8_VIEWS)/views.hash
	$(call run_views,lef,slow,$(LANE_X8),$(LANE_X8_VIEW_STAGE))

$(LANE_X8_VIEWS)/$(LANE)_%.lib: $(LANE_X8_VIEWS)/views.hash
	$(call run_views,lib,$*,$(LANE_X8),$(LANE_X8_VIEW_STAGE))

# the eight-channel lane's supply grid on its placed database, fed over its TopMetal1 pins, at the power of
# its own workload: the lane testbench's run of the eight-channel workload on the placed netlist gives the
# toggle counts, and the grid must hold the drop and current density before routing
LANE_X8_WORKLOAD := tests/cases_x8/lane_workload.txt
.PHONY: grid-lane-x8
build/$(LANE_X8)/activity/lane.saif: build/$(LANE_X8)/3_2_place.odb tb/lane_tb.sv $(LANE_X8_WORKLOAD) flow/$(LANE_X8)/activity.sh
	@mkdir -p build/$(LANE_X8)/logs
	flow/$(LANE_X8)/activity.sh build/$(LANE_X8) 3_2_place $(LANE_X8_WORKLOAD) > build/$(LANE_X8)/logs/activity.log 2>&1 \
	  || { rm -f $@; tail -20 build/$(LANE_X8)/logs/activity.log; exit 1; }
	@grep "^FIGURE\|^BENCH" build/$(LANE_X8)/logs/activity.log

grid-lane-x8: build/$(LANE_X8)/activity/lane.saif
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE_X8) SDC_FILE=$(SDC_$(LANE_X8)) CORNERS=typ ACTIVITY_FILE=$< \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(LANE_X8)/grid_check.tcl > build/$(LANE_X8)/logs/grid.log 2>&1 \
	  || { tail -20 build/$(LANE_X8)/logs/grid.log; exit 1; }
	@tail -1 build/$(LANE_X8)/reports/grid.power.rpt
	@cat build/$(LANE_X8)/reports/grid.drop.rpt
	python3 scripts/check_em.py build/$(LANE_X8)/grid --no-taps --report build/$(LANE_X8)/reports/grid.em.rpt

# sign-off of the eight-channel levels, then their own checks; the top's run reads the lane's report and all
# three of the lane's timing views
.PHONY: signoff-lane-x8 signoff-top-x8 signoff-x8
signoff-lane-x8: build/$(LANE_X8)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/$(LANE_X8).toml -j $(LANE_SIGNOFF_CORES) > build/signoff/$(LANE_X8).log 2>&1; echo $$? > build/signoff/$(LANE_X8).status
	@tail -1 build/signoff/$(LANE_X8).log

signoff-top-x8: build/$(TOP_X8)/6_final.gds $(VIEWS_sondrio_ref_x8) $(LANE_X8_VIEWS)/$(LANE)_typ.lib signoff-lane-x8
	signoff run signoff/$(TOP_X8).toml -j $(TOP_SIGNOFF_CORES) > build/signoff/$(TOP_X8).log 2>&1; echo $$? > build/signoff/$(TOP_X8).status
	@tail -1 build/signoff/$(TOP_X8).log

signoff-x8: signoff-lane-x8 signoff-top-x8
	scripts/own_checks.sh x8; status=$$?; \
	echo "=== signoff"; grep -h "^SIGNOFF" build/signoff/$(LANE_X8).log build/signoff/$(TOP_X8).log; \
	if grep -q "^SIGNOFF PASS" build/signoff/$(LANE_X8).log && grep -q "^SIGNOFF PASS" build/signoff/$(TOP_X8).log; then exit $$status; else exit 1; fi

# the release bars on the eight-channel layouts that make signoff-x8 judged, each level in a folder of its own;
# the top's levels check reads the lane's run under build/signoff, on the same GDS and RTL
.PHONY: release-x8
release-x8:
	@mkdir -p build/release
	signoff run signoff/$(LANE_X8).toml --release --out build/release/$(LANE_X8) -j $(LANE_SIGNOFF_CORES) \
	  > build/release/$(LANE_X8).log 2>&1; tail -1 build/release/$(LANE_X8).log
	signoff run signoff/$(TOP_X8).toml --release --out build/release/$(TOP_X8) -j $(TOP_SIGNOFF_CORES) \
	  > build/release/$(TOP_X8).log 2>&1; tail -1 build/release/$(TOP_X8).log
	grep -q "^SIGNOFF PASS" build/release/$(LANE_X8).log && grep -q "^SIGNOFF PASS" build/release/$(TOP_X8).log

# hand-off views of the eight-channel levels, from their final layouts as they stand, into their own folder
# the released hand-off script writes them under the module's name; its slow and fast SPEF take the extraction
# 1.12 and 0.88 times as sign-off does, and each corner's Liberty view is written from that corner's SPEF
HANDOFF_X8_DIR ?= build/handoff_x8
HANDOFF_X8_STAGE := 6_final
HANDOFF_X8_LIBS_sondrio_ref_x8 := $(foreach corner,$(HANDOFF_CORNERS),EXTRA_LIB_$(corner)=$(HANDOFF_X8_DIR)/$(LANE_X8)/$(LANE)_$(corner).lib)

# each level's constraints, handed off under the module's name
HANDOFF_X8_SDC_$(LANE_X8) := sondrio_lane_x8
HANDOFF_X8_SDC_$(TOP_X8) := sondrio_ref

define run_handoff_x8
	LEVEL=$(call module_of,$*) BUILD_DIR=build/$* FINAL_STAGE=$(HANDOFF_X8_STAGE) HANDOFF_DIR=$(HANDOFF_X8_DIR)/$* \
	STEP=$(1) CORNERS="$(2)" MODE=$(3) SDC_FILE=flow/sdc/$(HANDOFF_X8_SDC_$*).$(3).sdc EXTRA_LEF="$(EXTRA_LEF_$*)" \
	$(HANDOFF_X8_LIBS_$*) /usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_X8_DIR)/$*/logs/$(4).time \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/common/handoff.tcl > $(HANDOFF_X8_DIR)/$*/logs/$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_X8_DIR)/$*/logs/$(4).log; exit 1; }
	@echo "$* handoff $(4): $$(cat $(HANDOFF_X8_DIR)/$*/logs/$(4).time)"
endef

# the lane's Liberty views are written as the top's own are, by the lane's view script with the budget's pin
# limits, from the final layout's extraction scaled for the corner
define run_lane_view_x8
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE_X8) SDC_FILE=$(SDC_$(LANE_X8)) CORNERS=$(1) VIEW=lib VIEW_STAGE=$(HANDOFF_X8_STAGE) \
	VIEW_DIR=$(HANDOFF_X8_DIR)/$(LANE_X8)/logs/views /usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_X8_DIR)/$(LANE_X8)/logs/lib_$(1).time \
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) $(VIEWS_TCL_$(LANE_X8)) > $(HANDOFF_X8_DIR)/$(LANE_X8)/logs/lib_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_X8_DIR)/$(LANE_X8)/logs/lib_$(1).log; exit 1; }
	cp $(HANDOFF_X8_DIR)/$(LANE_X8)/logs/views/$(LANE)_$(1).lib $(HANDOFF_X8_DIR)/$(LANE_X8)/
	@echo "$(LANE_X8) handoff lib_$(1): $$(cat $(HANDOFF_X8_DIR)/$(LANE_X8)/logs/lib_$(1).time)"
endef
handoff_x8_lib = $(if $(filter $(LANE_X8),$*),$(call run_lane_view_x8,$(1)),$(call run_handoff_x8,lib,$(1),func,lib_$(1)))

.PHONY: handoff-x8
handoff-x8: $(HANDOFF_X8_DIR)/$(LANE_X8)/manifest.json $(HANDOFF_X8_DIR)/$(TOP_X8)/manifest.json

$(HANDOFF_X8_DIR)/$(TOP_X8)/manifest.json: $(HANDOFF_X8_DIR)/$(LANE_X8)/manifest.json

$(X8_LEVELS:%=$(HANDOFF_X8_DIR)/%/manifest.json): $(HANDOFF_X8_DIR)/%/manifest.json: FORCE
	@mkdir -p $(HANDOFF_X8_DIR)/$*/logs
	rm -f $(addprefix $(HANDOFF_X8_DIR)/$*/,$(call handoff_views,$(call module_of,$*)) manifest.json)
	cp build/$*/$(HANDOFF_X8_STAGE).gds $(HANDOFF_X8_DIR)/$*/$(call module_of,$*).gds
	$(call run_handoff_x8,views,typ,func,views)
	$(call handoff_x8_lib,slow)
	$(call handoff_x8_lib,typ)
	$(call handoff_x8_lib,fast)
	$(call run_handoff_x8,sdc,$(HANDOFF_CORNERS),func,sdc_func)
	$(call run_handoff_x8,sdc,$(HANDOFF_CORNERS),shift,sdc_shift)
	$(call run_handoff_x8,sdc,$(HANDOFF_CORNERS),mbist,sdc_mbist)
	python3 scripts/check_handoff.py $(HANDOFF_X8_DIR)/$* $(call handoff_views,$(call module_of,$*)) \
	  --signoff-report $(SIGNOFF_DIR)/$*/report.json --signed-gds build/$*/$(HANDOFF_X8_STAGE).gds \
	  $(foreach mode,$(HANDOFF_MODES),--sdc flow/sdc/$(HANDOFF_X8_SDC_$*).$(mode).sdc=$(call module_of,$*).$(mode).sdc) \
	  $(if $(filter $(LANE_X8),$*),--pin-limits)

clean-flow:
	rm -rf build/$(LANE) build/$(TOP)

FORCE:

# TOP
# Included by the Makefile, after content_stamp and before the synthesize and layout calls,
# which recipes expand only when they run.
TOP := titanite_bti
TOP_BUILD ?= build/titanite_bti
TOP_FLOW := flow/top
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
TOP_SDC := constraints/titanite_bti.sdc
TOP_RTL ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))

# The partition enters as its abstract, whose Liberty cell takes the place of its RTL in synthesis
export TOP_PART_VIEWS ?= build/bti_partition/views
TOP_VIEWS := $(TOP_PART_VIEWS)/bti_partition.lef $(foreach corner,slow fast,$(TOP_PART_VIEWS)/bti_partition_$(corner).lib)
TOP_COMMON := $(TOP_SETTINGS) flow/die.tcl flow/parasitics.tcl $(TOP_FLOW)/libraries.tcl $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/stamps/1_synth.sha: tools/synth.tcl $(TOP_COMMON) $(TOP_RTL) FORCE
	$(content_stamp)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.sha
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_SETTINGS),$(TOP_BUILD))

titanite_bti-synth: $(TOP_BUILD)/1_synth.v

# stage: number_name, script, previous checkpoint
TOP_STAGES := \
    2_floorplan:floorplan:1_synth.v \
    3_pins:pins:2_floorplan.odb \
    4_grid:grid:3_pins.odb \
    5_scan:scan:4_grid.odb \
    6_global_place:global_place:5_scan.odb \
    7_place:place:6_global_place.odb \
    8_cts:cts:7_place.odb \
    9_route:route:8_cts.odb \
    10_eco:eco:9_route.odb \
    11_finish:finish:10_eco.odb

# Scripts that a stage sources beside its own
TOP_SOURCED_global_place := flow/spares.tcl
TOP_SOURCED_cts := flow/top/port_loads.tcl
TOP_SOURCED_route := flow/summary.tcl
TOP_SOURCED_eco := flow/summary.tcl
TOP_SOURCED_finish := flow/summary.tcl

define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(TOP_FLOW)/$(2).tcl $(TOP_SOURCED_$(2)) $(TOP_COMMON) $(TOP_BUILD)/$(3) FORCE
	$$(content_stamp)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	$$(call layout,$(TOP_FLOW)/$(2).tcl,$(TOP_BUILD),$(1))

titanite_bti-$(2): $(TOP_BUILD)/$(1).odb
.PHONY: titanite_bti-$(2)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# The placed top's DEF, for checks, pictures and early sign-off
$(TOP_BUILD)/7_place.def: $(TOP_BUILD)/7_place.odb
	@test -f $@

# FINAL VIEWS
# Sign-off reads the synthesized netlist under the design's own name
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_BUILD)/final/$(TOP).def: $(TOP_BUILD)/11_finish.odb
	@test -f $@

# The partition's layout is merged where it exists; without it the GDS is not written
TOP_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(TOP_KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(TOP_PART_VIEWS)/bti_partition.lef
TOP_GDS_CELLS := $(TOP_KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(TOP_KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
TOP_PART_GDS ?= build/bti_partition/final/bti_partition.gds

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).def $(TOP_FLOW)/merge_gds.py $(TOP_PART_GDS)
	$(PYTHON) $(TOP_FLOW)/merge_gds.py --def $< --lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --cells ,$(TOP_GDS_CELLS)) \
	    --block bti_partition=$(TOP_PART_GDS) --top $(TOP) --out $@ > $(TOP_BUILD)/logs/12_gds.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/12_gds.log; exit 1; }

titanite_bti-final: $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/final/$(TOP).def
titanite_bti-gds: $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/synth/$(TOP).v

# VIEWS
# The top's abstract and one timing view a corner, each corner in a session of its own, for the
# chip's own floorplan and timing.
TOP_VIEW_DIR := $(TOP_BUILD)/views

$(TOP_BUILD)/stamps/views.sha: $(TOP_FLOW)/views.tcl $(TOP_COMMON) $(TOP_BUILD)/11_finish.odb FORCE
	$(content_stamp)

$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_BUILD)/stamps/views.sha
	rm -rf $(TOP_VIEW_DIR)
	$(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD),views_slow,VIEW_CORNER=slow VIEW_DIR=$(TOP_VIEW_DIR))
	$(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD),views_typ,VIEW_CORNER=typ VIEW_DIR=$(TOP_VIEW_DIR))
	$(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD),views_fast,VIEW_CORNER=fast VIEW_DIR=$(TOP_VIEW_DIR))

titanite_bti-views: $(TOP_VIEW_DIR)/$(TOP).lef

# FLAT TIMING
# Both levels' final netlists, the partition's on each of its four instances, with the parasitics
# that sign-off extracted for each corner and left in its folder of each level. Each level's
# parasitics are checked against its own netlist first, and each mode is then timed flat, one
# corner a session.
TOP_PART_FINAL ?= build/bti_partition/final
FLAT_PART_NETLIST ?= $(TOP_PART_FINAL)/bti_partition.v
FLAT_PART_PARASITICS ?= build/signoff/bti_partition/parasitics
FLAT_TOP_PARASITICS ?= build/signoff/$(TOP)/parasitics
FLAT_MODES := func bist shift
FLAT_CORNERS := slow fast
FLAT_INPUTS := FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_PARASITICS=$(FLAT_PART_PARASITICS) \
    FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS)

# $(call flat_level,LEVEL,CORNER)
define flat_level
$(TOP_BUILD)/reports/flat_parasitics_$(1)_$(2).txt: $(TOP_BUILD)/final/$(TOP).def scripts/flat_timing.tcl FORCE
	$$(call layout,scripts/flat_timing.tcl,$(TOP_BUILD),flat_parasitics_$(1)_$(2),FLAT_LEVEL=$(1) FLAT_CORNER=$(2) $(FLAT_INPUTS))
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach level,$(TOP) $(PART),$(eval $(call flat_level,$(level),$(corner)))))

# $(call flat_session,MODE,CORNER)
define flat_session
$(TOP_BUILD)/reports/flat_timing_$(1)_$(2).txt: $(TOP_BUILD)/final/$(TOP).def scripts/flat_timing.tcl $(TOP_SDC) \
    $(TOP_BUILD)/reports/flat_parasitics_$(TOP)_$(2).txt $(TOP_BUILD)/reports/flat_parasitics_$(PART)_$(2).txt FORCE
	$$(call layout,scripts/flat_timing.tcl,$(TOP_BUILD),flat_timing_$(1)_$(2),FLAT_LEVEL=flat FLAT_MODE=$(1) FLAT_CORNER=$(2) $(FLAT_INPUTS))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

$(TOP_BUILD)/reports/flat_timing_%.txt: $(foreach corner,$(FLAT_CORNERS),$(TOP_BUILD)/reports/flat_timing_%_$(corner).txt)
	cat $^ > $@

# A bad input: sign-off's slow parasitics of the top without the net that drives chord_ready,
# which the annotation check must fail on.
FLAT_BAD := $(TOP_BUILD)/flat-bad

titanite_bti-flat-bad: $(TOP_BUILD)/final/$(TOP).def
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/parasitics
	cp $(dir $(FLAT_TOP_PARASITICS))report.json $(FLAT_BAD)/report.json
	awk -v port=chord_ready '/^\*D_NET/ { held = $$0; inside = 1; keep = 1; next } \
	    inside { held = held "\n" $$0; if ($$1 == "*P" && $$2 == port) keep = 0; \
	    if ($$1 == "*END") { if (keep) print held; else dropped = 1; inside = 0 }; next } \
	    { print } END { exit !dropped }' $(FLAT_TOP_PARASITICS)/slow_1p08V_125C.spef \
	    > $(FLAT_BAD)/parasitics/slow_1p08V_125C.spef
	! $(MAKE) --no-print-directory titanite_bti-flat-bad-session
	grep -E "unexplained|whose net has" $(FLAT_BAD)/reports/flat_parasitics_$(TOP)_slow.txt
	grep -q "^$(TOP) slow: .* 1 unexplained" $(FLAT_BAD)/reports/flat_parasitics_$(TOP)_slow.txt

titanite_bti-flat-bad-session:
	$(call layout,scripts/flat_timing.tcl,$(TOP_BUILD),flat_parasitics_bad,FLAT_LEVEL=$(TOP) FLAT_CORNER=slow \
	    $(FLAT_INPUTS) FLAT_TOP_PARASITICS=$(FLAT_BAD)/parasitics FLAT_REPORTS=$(FLAT_BAD)/reports)

titanite_bti-flat: $(foreach corner,$(FLAT_CORNERS),$(foreach level,$(TOP) $(PART),$(TOP_BUILD)/reports/flat_parasitics_$(level)_$(corner).txt)) \
    $(foreach mode,$(FLAT_MODES),$(TOP_BUILD)/reports/flat_timing_$(mode).txt)
	cat $^ > $(TOP_BUILD)/reports/flat_timing.txt
	cat $(TOP_BUILD)/reports/flat_timing.txt

# RESET TO chord_ready
# The delay from each reset port to chord_ready's fall, which the specification gives
$(TOP_BUILD)/reports/reset_ready_delay.txt: $(TOP_BUILD)/final/$(TOP).def scripts/reset_ready_delay.tcl
	$(call layout,scripts/reset_ready_delay.tcl,$(TOP_BUILD),reset_ready_delay,RESET_DELAY_REPORT=$@)
	cat $@

titanite_bti-reset-delay: $(TOP_BUILD)/reports/reset_ready_delay.txt

# SPINE DEMAND
# The global route's horizontal demand across each gcell column of the spine, from which the
# spine's height beside u_part3 is set (flow/die.tcl)
$(TOP_BUILD)/reports/spine_demand.txt: $(TOP_BUILD)/9_route.odb scripts/spine_demand.tcl
	$(call layout,scripts/spine_demand.tcl,$(TOP_BUILD),spine_demand,DEMAND_DB=$< DEMAND_REPORT=$@ DEMAND_USE=0.65)

titanite_bti-demand: $(TOP_BUILD)/reports/spine_demand.txt

# CHECKS AND PICTURES
titanite_bti-check: $(TOP_BUILD)/7_place.def
	$(PYTHON) scripts/check_top_floorplan.py --die-area-target $(DIE_AREA_TARGET) --def $(TOP_BUILD)/7_place.def --settings $(TOP_SETTINGS) \
	    --lef $(TOP_PART_VIEWS)/bti_partition.lef

# The router draws no picture, so OpenROAD renders the DEF, which is then scaled down and its
# colours cut to keep the committed file small.
define top_picture
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$(1) PICTURE_PNG=$(TOP_BUILD)/reports/$(2).png \
	    PICTURE_WIRES=$(3) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(TOP_BUILD)/logs/picture_$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/picture_$(2).log; exit 1; }
	convert $(TOP_BUILD)/reports/$(2).png -resize 1000x -colors 64 $@
endef

runs/titanite_bti_place.png: $(TOP_BUILD)/7_place.def $(TOP_FLOW)/picture.tcl
	$(call top_picture,$<,place,0)

runs/titanite_bti_route.png: $(TOP_BUILD)/final/$(TOP).def $(TOP_FLOW)/picture.tcl
	$(call top_picture,$<,route,1)

# The spine's centre with OpenROAD's own global route of the final top over it, as a heat map
$(TOP_BUILD)/reports/9_congestion.png: $(TOP_BUILD)/final/$(TOP).def $(TOP_FLOW)/congestion.tcl
	mkdir -p $(TOP_BUILD)/logs
	FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit $(TOP_FLOW)/congestion.tcl \
	    > $(TOP_BUILD)/logs/picture_congestion.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/picture_congestion.log; exit 1; }

titanite_bti-picture: runs/titanite_bti_place.png runs/titanite_bti_route.png $(TOP_BUILD)/reports/9_congestion.png

titanite_bti-early: $(TOP_BUILD)/7_place.def
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/7_place.def

.PHONY: titanite_bti-reset-delay titanite_bti-synth titanite_bti-check titanite_bti-picture titanite_bti-early titanite_bti-final titanite_bti-demand \
    titanite_bti-gds titanite_bti-flat titanite_bti-flat-bad titanite_bti-flat-bad-session titanite_bti-views

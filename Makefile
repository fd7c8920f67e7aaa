export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk

all: bti_partition-gds bti_partition-views

.PHONY: all FORCE
FORCE:

# A stage runs again only when the content of one of its inputs changes. Its stamp lists the
# checksum of every input, and is rewritten only when that list differs.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# AREA TARGETS
# Release 1.3 aims the partition's routed standard cells at 790,000 um2 and the die under
# 10.5 mm2, inside the locked ceiling. The floorplan checks hold the layouts to them.
PART_AREA_TARGET := 790000
DIE_AREA_TARGET := 10.5e6

# PARTITION
PART := bti_partition
PART_BUILD ?= build/bti_partition
PART_FLOW := flow/partition
PART_SETTINGS := $(PART_FLOW)/settings.tcl
PART_SDC := constraints/bti_partition.sdc
PART_RTL ?= $(if $(wildcard designs/bti_partition.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/bti_partition.json'))['files']))"),$(wildcard rtl/*.sv))
PART_COMMON := $(PART_SETTINGS) flow/die.tcl flow/parasitics.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC)

# stage: number_name, script, previous checkpoint
PART_STAGES := \
    2_floorplan:floorplan:1_synth.v \
    3_macros:macros:2_floorplan.odb \
    4_pins:pins:3_macros.odb \
    5_grid:grid:4_pins.odb \
    6_scan:scan:5_grid.odb \
    7_global_place:global_place:6_scan.odb \
    8_place:place:7_global_place.odb \
    9_cts:cts:8_place.odb \
    10_global_route:global_route:9_cts.odb \
    11_route:detail_route:10_global_route.odb \
    12_eco:eco:11_route.odb \
    13_finish:finish:12_eco.odb

$(PART_BUILD)/stamps/1_synth.sha: tools/synth.tcl $(PART_COMMON) $(PART_RTL) FORCE
	$(content_stamp)

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/stamps/1_synth.sha
	$(call synthesize,$(PART),$(PART_RTL),$(PART_SDC),$(PART_SETTINGS),$(PART_BUILD))

# Sign-off reads the netlist under the partition's own name.
$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

bti_partition-synth: $(PART_BUILD)/1_synth.v $(PART_BUILD)/synth/$(PART).v

# Scripts that a stage sources beside its own.
PART_SOURCED_global_place := flow/spares.tcl
PART_SOURCED_global_route := $(PART_FLOW)/adjustments.tcl
PART_SOURCED_detail_route := flow/summary.tcl
PART_SOURCED_eco := $(PART_FLOW)/adjustments.tcl flow/summary.tcl
PART_SOURCED_finish := flow/summary.tcl

define part_stage
$(PART_BUILD)/stamps/$(1).sha: $(PART_FLOW)/$(2).tcl $(PART_SOURCED_$(2)) $(PART_COMMON) $(PART_BUILD)/$(3) FORCE
	$$(content_stamp)

$(PART_BUILD)/$(1).odb: $(PART_BUILD)/stamps/$(1).sha
	$$(call layout,$(PART_FLOW)/$(2).tcl,$(PART_BUILD),$(1))

bti_partition-$(2): $(PART_BUILD)/$(1).odb
.PHONY: bti_partition-$(2)
endef
$(foreach stage,$(PART_STAGES),$(eval $(call part_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# The placed and routed partition's DEFs, for checks, pictures and early sign-off.
$(PART_BUILD)/8_place.def: $(PART_BUILD)/8_place.odb
	@test -f $@

$(PART_BUILD)/10_global_route.def: $(PART_BUILD)/10_global_route.odb
	@test -f $@

$(PART_BUILD)/final/$(PART).def: $(PART_BUILD)/13_finish.odb
	@test -f $@

bti_partition-final: $(PART_BUILD)/final/$(PART).def

# GDS
# KLayout merges the layouts of the kit's cells and macros into the final DEF. Its technology
# file is the platform's, with our LEFs named relative to the DEF's folder, from where it reads
# them. The SRAM layouts hold empty cells of their own, which may stay empty.
part_query = $(shell printf 'source $(PART_SETTINGS)\nputs [concat $(1)]\n' | FLOW_BUILD=$(PART_BUILD) FLOW_THREADS=1 tclsh)
PART_PLATFORM = $(call part_query,$$platform)
PART_LEFS = $(call part_query,$$tech_lef $$cell_lef $$macro_lefs)
PART_GDS = $(call part_query,$$cell_gds $$macro_gds)
PART_FINAL := $(PART_BUILD)/final

# $(call part_technology,FINAL)
define part_technology
mkdir -p $(1)
$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PART_PLATFORM)/sg13g2.lyt \
    --output $(1)/$(PART).lyt --reference-dir $(1) --lef-files $(PART_LEFS) \
    --map-files $(PART_PLATFORM)/sg13g2.map
endef

# $(call part_stream,FINAL,LOG)
define part_stream
GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(PART) \
    -rd in_def=$(1)/$(PART).def -rd in_files="$(PART_GDS)" -rd seal_file= \
    -rd out_file=$(1)/$(PART).gds -rd tech_file=$(1)/$(PART).lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py > $(2) 2>&1 \
    || { tail -30 $(2); rm -f $(1)/$(PART).gds; exit 1; }
endef

$(PART_FINAL)/$(PART).lyt: $(PART_SETTINGS)
	$(call part_technology,$(PART_FINAL))

$(PART_FINAL)/$(PART).gds: $(PART_FINAL)/$(PART).def $(PART_FINAL)/$(PART).lyt
	$(call part_stream,$(PART_FINAL),$(PART_BUILD)/logs/13_gds.log)

bti_partition-gds: $(PART_FINAL)/$(PART).gds $(PART_BUILD)/synth/$(PART).v

# VIEWS
# The top reads the routed partition's abstract and timing views. Each Liberty view is written
# in a session with only its own corner loaded, from the constraints without their driving
# cells. The set is written aside and only then takes the place of the last one, so that the top
# never reads half of it.
PART_VIEWS := $(PART_BUILD)/views
PART_VIEW_SOURCE ?= 13_finish

$(PART_BUILD)/stamps/views.sha: $(PART_FLOW)/views.tcl $(PART_COMMON) $(PART_BUILD)/$(PART_VIEW_SOURCE).odb FORCE
	$(content_stamp)

$(PART_VIEWS)/$(PART).lef: $(PART_BUILD)/stamps/views.sha
	rm -rf $(PART_VIEWS).new
	$(call layout,$(PART_FLOW)/views.tcl,$(PART_BUILD),views_slow,VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_CORNER=slow VIEW_DIR=$(PART_VIEWS).new)
	$(call layout,$(PART_FLOW)/views.tcl,$(PART_BUILD),views_typ,VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_CORNER=typ VIEW_DIR=$(PART_VIEWS).new)
	$(call layout,$(PART_FLOW)/views.tcl,$(PART_BUILD),views_fast,VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_CORNER=fast VIEW_DIR=$(PART_VIEWS).new)
	rm -rf $(PART_VIEWS).old
	if [ -d $(PART_VIEWS) ]; then mv $(PART_VIEWS) $(PART_VIEWS).old; fi
	mv $(PART_VIEWS).new $(PART_VIEWS)
	rm -rf $(PART_VIEWS).old

$(foreach corner,slow typ fast,$(PART_VIEWS)/$(PART)_$(corner).lib): $(PART_VIEWS)/$(PART).lef
	@test -f $@

bti_partition-views: $(foreach corner,slow typ fast,$(PART_VIEWS)/$(PART)_$(corner).lib) $(PART_VIEWS)/$(PART).lef

# CHECKS AND PICTURES
bti_partition-check: $(PART_BUILD)/8_place.def
	$(PYTHON) scripts/check_floorplan.py --area-target $(PART_AREA_TARGET) --def $(PART_BUILD)/8_place.def --settings $(PART_SETTINGS)

# The router draws no picture, so OpenROAD renders the DEF, and the colours are then cut to keep
# the committed file small.
runs/bti_partition_place.png: $(PART_BUILD)/8_place.def $(PART_FLOW)/picture.tcl
	FLOW_BUILD=$(PART_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$(PART_BUILD)/8_place.def \
	    PICTURE=$(PART_BUILD)/reports/8_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(PART_FLOW)/picture.tcl \
	    > $(PART_BUILD)/logs/picture.log 2>&1 || { tail -30 $(PART_BUILD)/logs/picture.log; exit 1; }
	convert $(PART_BUILD)/reports/8_place.png -colors 16 $@

runs/bti_partition_route.png: $(PART_FINAL)/$(PART).def $(PART_FLOW)/picture.tcl
	FLOW_BUILD=$(PART_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$(PART_FINAL)/$(PART).def PICTURE_WIRES=1 \
	    PICTURE=$(PART_BUILD)/reports/13_route.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(PART_FLOW)/picture.tcl \
	    > $(PART_BUILD)/logs/picture_route.log 2>&1 || { tail -30 $(PART_BUILD)/logs/picture_route.log; exit 1; }
	convert $(PART_BUILD)/reports/13_route.png -colors 32 $@

# The lower geometry row with OpenROAD's own global route of the partition over it, as a heat map.
$(PART_BUILD)/reports/10_congestion.png: $(PART_BUILD)/10_global_route.def $(PART_FLOW)/congestion.tcl $(PART_FLOW)/adjustments.tcl
	FLOW_BUILD=$(PART_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$(PART_BUILD)/10_global_route.def \
	    PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit $(PART_FLOW)/congestion.tcl \
	    > $(PART_BUILD)/logs/picture_congestion.log 2>&1 || { tail -30 $(PART_BUILD)/logs/picture_congestion.log; exit 1; }

bti_partition-picture: runs/bti_partition_place.png runs/bti_partition_route.png $(PART_BUILD)/reports/10_congestion.png

bti_partition-early: $(PART_BUILD)/8_place.def
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/8_place.def

.PHONY: bti_partition-synth bti_partition-final bti_partition-gds bti_partition-views bti_partition-check \
    bti_partition-picture bti_partition-early

# AREA
# Standard cells, flops and area by unit, at the flow's synthesis, after placement and in the
# routed netlist. A synthesis of its own keeps the stencil and the step-scale units apart from
# the rest of the vector unit, which the flow's synthesis joins.
PART_AREA := $(PART_BUILD)-area
PART_AREA_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,512x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
PART_AREA_TABLE = $(PYTHON) scripts/area_by_unit.py --module $(PART) --liberty $(PART_AREA_LIBERTY)

$(PART_AREA)/1_synth.v: export AREA_KEEP_MODULES = stencil step_scale
$(PART_AREA)/1_synth.v: $(PART_BUILD)/stamps/1_synth.sha
	$(call synthesize,$(PART),$(PART_RTL),$(PART_SDC),$(PART_SETTINGS),$(PART_AREA))

$(PART_AREA)/8_place.v: $(PART_BUILD)/8_place.odb scripts/write_netlist.tcl
	$(call layout,scripts/write_netlist.tcl,$(PART_AREA),netlist_8_place,NETLIST_DB=$< NETLIST_OUT=$@)

$(PART_AREA)/area.txt: $(PART_BUILD)/1_synth.v $(PART_AREA)/1_synth.v $(PART_AREA)/8_place.v $(PART_BUILD)/13_finish.odb \
    scripts/area_by_unit.py scripts/netlist.py
	$(PART_AREA_TABLE) --netlist $(PART_BUILD)/1_synth.v --title "flow synthesis" > $@.new
	echo >> $@.new
	$(PART_AREA_TABLE) --netlist $(PART_AREA)/1_synth.v --title "synthesis with the stencil and step-scale units kept" >> $@.new
	echo >> $@.new
	$(PART_AREA_TABLE) --netlist $(PART_AREA)/8_place.v --title "placement" >> $@.new
	echo >> $@.new
	$(PART_AREA_TABLE) --netlist $(PART_FINAL)/$(PART).v --title "routed" >> $@.new
	mv $@.new $@

bti_partition-area: $(PART_AREA)/area.txt
	cat $<

# Nets across the lower geometry row, which size the channel and the strip beside the row
bti_partition-crossings: $(PART_BUILD)/8_place.odb $(PART_BUILD)/10_global_route.odb scripts/band_crossings.tcl
	$(call layout,scripts/band_crossings.tcl,$(PART_AREA),crossings_place,CROSSINGS_DB=$(PART_BUILD)/8_place.odb)
	$(call layout,scripts/band_crossings.tcl,$(PART_AREA),crossings_global_route,CROSSINGS_DB=$(PART_BUILD)/10_global_route.odb)
	grep -h "^crossings" $(PART_AREA)/logs/crossings_place.log $(PART_AREA)/logs/crossings_global_route.log

.PHONY: bti_partition-area bti_partition-crossings

# METAL-ONLY ECO
# A change file under eco/metal rewires spares on a copy of the routed, filled partition in a
# build folder of its own, and only the nets that it touches are routed again. The released
# layouts never carry it. Sign-off judges the result against the released DEF.
PART_ECO ?= eco/metal/rehearsal.tcl
PART_ECO_BUILD ?= build/bti_partition-eco
PART_ECO_FINAL := $(PART_ECO_BUILD)/final
PART_ECO_SIGNOFF ?= build/signoff-eco

$(PART_ECO_BUILD)/13_finish.odb: $(PART_BUILD)/13_finish.odb
	mkdir -p $(@D)
	cp $< $@

$(PART_ECO_BUILD)/stamps/14_metal_eco.sha: $(PART_FLOW)/metal_eco.tcl $(PART_ECO) $(PART_COMMON) \
    $(PART_ECO_BUILD)/13_finish.odb FORCE
	$(content_stamp)

$(PART_ECO_BUILD)/14_metal_eco.odb: $(PART_ECO_BUILD)/stamps/14_metal_eco.sha
	$(call layout,$(PART_FLOW)/metal_eco.tcl,$(PART_ECO_BUILD),14_metal_eco,ECO_CHANGE=$(PART_ECO))

$(PART_ECO_FINAL)/$(PART).def: $(PART_ECO_BUILD)/14_metal_eco.odb
	@test -f $@

$(PART_ECO_FINAL)/$(PART).lyt: $(PART_SETTINGS)
	$(call part_technology,$(PART_ECO_FINAL))

$(PART_ECO_FINAL)/$(PART).gds: $(PART_ECO_FINAL)/$(PART).def $(PART_ECO_FINAL)/$(PART).lyt
	$(call part_stream,$(PART_ECO_FINAL),$(PART_ECO_BUILD)/logs/14_gds.log)

# The routing pieces that the change moved, by layer
$(PART_ECO_BUILD)/reports/14_metal_eco_wires.txt: $(PART_ECO_FINAL)/$(PART).def $(PART_FINAL)/$(PART).def scripts/def_wires.py
	$(PYTHON) scripts/def_wires.py --start $(PART_FINAL)/$(PART).def --changed $(PART_ECO_FINAL)/$(PART).def > $@.new
	mv $@.new $@

bti_partition-metal-eco: $(PART_ECO_FINAL)/$(PART).gds $(PART_ECO_BUILD)/reports/14_metal_eco_wires.txt
	cat $(PART_ECO_BUILD)/reports/14_metal_eco_summary.txt
	head -4 $(PART_ECO_BUILD)/reports/14_metal_eco_wires.txt

bti_partition-metal-eco-signoff: bti_partition-metal-eco
	signoff run signoff/bti_partition-eco.toml -D eco_build=$(PART_ECO_BUILD) $(SIGNOFF_FLAGS)

# BAD INPUT
# The change's layout with one free spare moved, which the frozen check must fail on the base
# layers or the placement.
PART_ECO_BAD := build/bti_partition-eco-bad

$(PART_ECO_BAD)/final/$(PART).def: $(PART_ECO_BUILD)/14_metal_eco.odb scripts/move_spare.tcl
	$(call layout,scripts/move_spare.tcl,$(PART_ECO_BAD),move_spare,MOVE_SOURCE=$<)

bti_partition-metal-eco-bad: $(PART_ECO_BAD)/final/$(PART).def
	signoff run signoff/bti_partition-eco.toml -D eco_build=$(PART_ECO_BAD) --only frozen \
	    --out $(PART_ECO_SIGNOFF)/bad -j 4 || true
	$(PYTHON) scripts/signoff_fails.py --report $(PART_ECO_SIGNOFF)/bad/report.json --check frozen \
	    --items base_layers placement

.PHONY: bti_partition-metal-eco bti_partition-metal-eco-signoff bti_partition-metal-eco-bad

# TOP
-include flow/top.mk

include handoff.mk
include power.mk

# SIGN-OFF
# The hand-off views first, which builds every level to GDS. Then the sign-off command on each
# level, the partition first, flat timing on sign-off's parasitics and the floorplan checks. The
# DFT and power scripts read only the final layouts, so they run beside the sign-off runs. -k lets
# every step run and report, whatever failed before it. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
DFT_JOBS ?= 4

signoff:
	status=0; $(MAKE) handoff || status=1; \
	$(MAKE) -k -j 2 signoff-levels signoff-dft || status=1; exit $$status

# One target a make, since the jobs of the make above would otherwise run them side by side
signoff-levels:
	status=0; $(MAKE) signoff-bti_partition || status=1; $(MAKE) signoff-titanite_bti || status=1; \
	$(MAKE) signoff-scripts || status=1; exit $$status

signoff-bti_partition:
	signoff run signoff/bti_partition.toml $(SIGNOFF_FLAGS)

signoff-titanite_bti:
	signoff run signoff/titanite_bti.toml $(SIGNOFF_FLAGS)

# Each script runs whatever failed before it
signoff-scripts:
	status=0; $(MAKE) titanite_bti-flat || status=1; $(MAKE) titanite_bti-flat-bad || status=1; \
	$(PYTHON) scripts/check_floorplan.py --area-target $(PART_AREA_TARGET) --def $(PART_FINAL)/$(PART).def --settings $(PART_SETTINGS) \
	    --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_top_floorplan.py --die-area-target $(DIE_AREA_TARGET) --def $(TOP_BUILD)/final/$(TOP).def --settings $(TOP_SETTINGS) \
	    --lef $(TOP_PART_VIEWS)/bti_partition.lef --pending signoff/pending || status=1; \
	exit $$status

signoff-dft:
	$(MAKE) -f ci.mk -k -j $(DFT_JOBS) dft-checks

# The kit's main and extra DRC rules, once on each level's final layout before a release. The
# extra rules run on one core for hours, so this stays out of make signoff. The top needs the
# partition's whole sign-off run on the same GDS.
SIGNOFF_DRC ?= build/signoff-drc

signoff-drc-full:
	signoff run signoff/bti_partition.toml -D decks=full --only drc --out $(SIGNOFF_DRC)/bti_partition -j 1
	signoff run signoff/titanite_bti.toml -D decks=full --only drc --out $(SIGNOFF_DRC)/titanite_bti -j 1

.PHONY: signoff signoff-levels signoff-bti_partition signoff-titanite_bti signoff-scripts signoff-dft signoff-drc-full

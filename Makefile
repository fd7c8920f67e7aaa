export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk

all: bti_partition-views

.PHONY: all FORCE
FORCE:

# A stage runs again only when the content of one of its inputs changes. Its stamp lists the
# checksum of every input, and is rewritten only when that list differs.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# PARTITION
PART := bti_partition
PART_BUILD ?= build/bti_partition
PART_FLOW := flow/partition
PART_SETTINGS := $(PART_FLOW)/settings.tcl
PART_SDC := constraints/bti_partition.sdc
PART_RTL ?= $(if $(wildcard designs/bti_partition.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/bti_partition.json'))['files']))"),$(wildcard rtl/*.sv))
PART_COMMON := $(PART_SETTINGS) $(PART_FLOW)/libraries.tcl $(PART_SDC)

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
    10_route:route:9_cts.odb \
    11_eco:eco:10_route.odb \
    12_finish:finish:11_eco.odb

$(PART_BUILD)/stamps/1_synth.sha: tools/synth.tcl $(PART_COMMON) $(PART_RTL) FORCE
	$(content_stamp)

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/stamps/1_synth.sha
	$(call synthesize,$(PART),$(PART_RTL),$(PART_SDC),$(PART_SETTINGS),$(PART_BUILD))

# Sign-off reads the netlist under the partition's own name.
$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

bti_partition-synth: $(PART_BUILD)/1_synth.v $(PART_BUILD)/synth/$(PART).v

define part_stage
$(PART_BUILD)/stamps/$(1).sha: $(PART_FLOW)/$(2).tcl $(PART_COMMON) $(PART_BUILD)/$(3) FORCE
	$$(content_stamp)

$(PART_BUILD)/$(1).odb: $(PART_BUILD)/stamps/$(1).sha
	$$(call layout,$(PART_FLOW)/$(2).tcl,$(PART_BUILD),$(1))

bti_partition-$(2): $(PART_BUILD)/$(1).odb
.PHONY: bti_partition-$(2)
endef
$(foreach stage,$(PART_STAGES),$(eval $(call part_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# The placed partition's DEF, for checks, pictures and early sign-off.
$(PART_BUILD)/8_place.def: $(PART_BUILD)/8_place.odb
	@test -f $@

# VIEWS
# The top starts from the placed partition. Each Liberty view is written in a session with only
# its own corner loaded, from the constraints without their driving cells.
PART_VIEWS := $(PART_BUILD)/views
PART_VIEW_SOURCE ?= 8_place

$(PART_BUILD)/stamps/views.sha: $(PART_FLOW)/views.tcl $(PART_COMMON) $(PART_BUILD)/$(PART_VIEW_SOURCE).odb FORCE
	$(content_stamp)

define part_view
$(PART_VIEWS)/$(PART)_$(1).lib: $(PART_BUILD)/stamps/views.sha
	$$(call layout,$(PART_FLOW)/views.tcl,$(PART_BUILD),views_$(1),VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_CORNER=$(1))
endef
$(foreach corner,slow typ fast,$(eval $(call part_view,$(corner))))

$(PART_VIEWS)/$(PART).lef: $(PART_VIEWS)/$(PART)_slow.lib
	@test -f $@

bti_partition-views: $(foreach corner,slow typ fast,$(PART_VIEWS)/$(PART)_$(corner).lib) $(PART_VIEWS)/$(PART).lef

# CHECKS AND PICTURES
bti_partition-check: $(PART_BUILD)/8_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(PART_BUILD)/8_place.def --settings $(PART_SETTINGS)

# The router draws no picture, so OpenROAD renders the DEF, and the colours are then cut to keep
# the committed file small.
runs/bti_partition_place.png: $(PART_BUILD)/8_place.def $(PART_FLOW)/picture.tcl
	FLOW_BUILD=$(PART_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$(PART_BUILD)/8_place.def \
	    PICTURE=$(PART_BUILD)/reports/8_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(PART_FLOW)/picture.tcl \
	    > $(PART_BUILD)/logs/picture.log 2>&1 || { tail -30 $(PART_BUILD)/logs/picture.log; exit 1; }
	convert $(PART_BUILD)/reports/8_place.png -colors 16 $@

bti_partition-picture: runs/bti_partition_place.png

bti_partition-early: $(PART_BUILD)/8_place.def
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/8_place.def

.PHONY: bti_partition-synth bti_partition-views bti_partition-check bti_partition-picture bti_partition-early

# TOP
-include flow/top.mk

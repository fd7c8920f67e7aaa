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
TOP_COMMON := $(TOP_SETTINGS) $(TOP_FLOW)/libraries.tcl $(TOP_SDC) $(TOP_VIEWS)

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
    7_place:place:6_global_place.odb

define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(TOP_FLOW)/$(2).tcl $(TOP_COMMON) $(TOP_BUILD)/$(3) FORCE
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

# CHECKS AND PICTURES
titanite_bti-check: $(TOP_BUILD)/7_place.def
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/7_place.def --settings $(TOP_SETTINGS) \
	    --lef $(TOP_PART_VIEWS)/bti_partition.lef

runs/titanite_bti_place.png: $(TOP_BUILD)/7_place.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_BUILD)/logs
	FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(THREADS) PICTURE_DEF=$(TOP_BUILD)/7_place.def PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/picture.log; exit 1; }

titanite_bti-picture: runs/titanite_bti_place.png

.PHONY: titanite_bti-synth titanite_bti-check titanite_bti-picture

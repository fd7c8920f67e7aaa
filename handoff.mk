# HAND-OFF
# What chip integration takes from each level: layout,
# abstract, timing views and parasitics by corner, netlists with and without supply pins, and
# constraints by mode. Every view is read back in a fresh session, and a view that does not read
# fails the target. The manifest names each file, where it came from, its checksum and the commit.
HANDOFF := build/handoff
HANDOFF_LEVELS ?= bti_partition titanite_bti
HANDOFF_CORNERS := slow typ fast
HANDOFF_RC_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# The SRAM layouts hold empty cells of their own
HANDOFF_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_.*

# Ends each recipe line that a foreach repeats
define newline


endef

# LEVELS
HANDOFF_BUILD_bti_partition := $(PART_BUILD)
HANDOFF_FLOW_bti_partition := $(PART_FLOW)
HANDOFF_DB_bti_partition := $(PART_BUILD)/13_finish.odb
HANDOFF_DEF_bti_partition := $(PART_FINAL)/$(PART).def
HANDOFF_GDS_bti_partition := $(PART_FINAL)/$(PART).gds
HANDOFF_GDS_SCRIPT_bti_partition := $(FLOW_HOME)/util/def2stream.py
HANDOFF_VIEWS_bti_partition := $(PART_VIEWS)
HANDOFF_ENV_bti_partition :=
HANDOFF_BLOCKS_bti_partition :=

# The top is read back against the partition views of this set, not those of its build, and its
# abstract leaves the keep-out square open
HANDOFF_BUILD_titanite_bti := $(TOP_BUILD)
HANDOFF_FLOW_titanite_bti := $(TOP_FLOW)
HANDOFF_DB_titanite_bti := $(TOP_BUILD)/11_finish.odb
HANDOFF_DEF_titanite_bti := $(TOP_BUILD)/final/$(TOP).def
HANDOFF_GDS_titanite_bti := $(TOP_BUILD)/final/$(TOP).gds
HANDOFF_GDS_SCRIPT_titanite_bti := $(TOP_FLOW)/merge_gds.py
HANDOFF_VIEWS_titanite_bti := $(TOP_VIEW_DIR)
HANDOFF_ENV_titanite_bti := TOP_PART_VIEWS=$(HANDOFF)/bti_partition HANDOFF_KEEPOUT=1
HANDOFF_BLOCKS_titanite_bti := --block bti_partition=$(HANDOFF)/bti_partition/bti_partition.lef

# $(call handoff_write,LEVEL): copy the built views and write the rest from the final database
define handoff_write
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/readback/$(1)_*
mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/readback
cp $(HANDOFF_GDS_$(1)) $(HANDOFF_DEF_$(1)) $(HANDOFF_VIEWS_$(1))/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
$(call layout,scripts/handoff_netlist.tcl,$(HANDOFF_BUILD_$(1)),handoff_netlist,HANDOFF_SETTINGS=$(HANDOFF_FLOW_$(1))/settings.tcl HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1))
$(call layout,scripts/handoff_spef.tcl,$(HANDOFF_BUILD_$(1)),handoff_spef,HANDOFF_SETTINGS=$(HANDOFF_FLOW_$(1))/settings.tcl HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_CORNERS="$(HANDOFF_RC_CORNERS)")
$(foreach mode,$(HANDOFF_MODES),$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_BUILD_$(1)),handoff_sdc_$(mode),HANDOFF_SETTINGS=$(HANDOFF_FLOW_$(1))/settings.tcl HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$(mode))$(newline))
endef

# $(call handoff_check,LEVEL,DIR,CHECK,CORNER_OR_MODE,REPORT[,EXPECT])
define handoff_check
$(call layout,scripts/handoff_readback.tcl,$(HANDOFF_BUILD_$(1)),handoff_$(notdir $(basename $(5))),$(HANDOFF_ENV_$(1)) HANDOFF_SETTINGS=$(HANDOFF_FLOW_$(1))/settings.tcl HANDOFF_DIR=$(2) HANDOFF_CHECK=$(3) HANDOFF_CORNER=$(4) HANDOFF_MODE=$(4) HANDOFF_RC_CORNERS="$(HANDOFF_RC_CORNERS)" HANDOFF_REPORT=$(5) HANDOFF_EXPECT='$(6)')
endef

# $(call handoff_gds,LEVEL,DIR,REPORT[,EXPECT])
define handoff_gds
$(PYTHON) scripts/handoff_gds.py --gds $(2)/$(1).gds --lef $(2)/$(1).lef --map $(HANDOFF_MAP) $(HANDOFF_BLOCKS_$(1)) \
    --allow-empty '$(HANDOFF_EMPTY_CELLS)' --report $(3) --expect '$(4)'
endef

# $(call handoff_readback,LEVEL): every check on the level's set, each in a session of its own
define handoff_readback
$(call handoff_check,$(1),$(HANDOFF)/$(1),physical,,$(HANDOFF)/readback/$(1)_physical.txt)
$(call handoff_check,$(1),$(HANDOFF)/$(1),supplies,,$(HANDOFF)/readback/$(1)_supplies.txt)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,$(1),$(HANDOFF)/$(1),corner,$(corner),$(HANDOFF)/readback/$(1)_corner_$(corner).txt)$(newline))
$(foreach mode,$(HANDOFF_MODES),$(call handoff_check,$(1),$(HANDOFF)/$(1),mode,$(mode),$(HANDOFF)/readback/$(1)_mode_$(mode).txt)$(newline))
$(call handoff_gds,$(1),$(HANDOFF)/$(1),$(HANDOFF)/readback/$(1)_gds.txt)
cat $(HANDOFF)/readback/$(1)_*.txt
endef

handoff-bti_partition: bti_partition-gds bti_partition-views
	@test "$(PART_VIEW_SOURCE)" = 13_finish || { echo "hand-off views must come from 13_finish, not $(PART_VIEW_SOURCE)"; exit 1; }
	$(call handoff_write,bti_partition)
	$(call handoff_readback,bti_partition)

handoff-titanite_bti: handoff-bti_partition titanite_bti-gds titanite_bti-views
	$(call handoff_write,titanite_bti)
	$(call handoff_readback,titanite_bti)

# MANIFEST
# PATH:STAGE:SCRIPT:SOURCE of every file of a level's set
handoff_files = \
    $(1)/$(1).gds:gds:$(HANDOFF_GDS_SCRIPT_$(1)):$(HANDOFF_DEF_$(1)) \
    $(1)/$(1).def:finish:$(HANDOFF_FLOW_$(1))/finish.tcl:$(HANDOFF_DB_$(1)) \
    $(1)/$(1).lef:views_slow:$(HANDOFF_FLOW_$(1))/views.tcl:$(HANDOFF_DB_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:views_$(corner):$(HANDOFF_FLOW_$(1))/views.tcl:$(HANDOFF_DB_$(1))) \
    $(1)/$(1).v:handoff_netlist:scripts/handoff_netlist.tcl:$(HANDOFF_DB_$(1)) \
    $(1)/$(1)_pg.v:handoff_netlist:scripts/handoff_netlist.tcl:$(HANDOFF_DB_$(1)) \
    $(foreach corner,$(HANDOFF_RC_CORNERS),$(1)/$(1)_$(corner).spef:handoff_spef:scripts/handoff_spef.tcl:$(HANDOFF_DB_$(1))) \
    $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc:handoff_sdc_$(mode):scripts/handoff_sdc.tcl:$(HANDOFF_DB_$(1)))

define handoff_manifest
$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.json \
    $(foreach level,$(HANDOFF_LEVELS),$(addprefix --file ,$(call handoff_files,$(level))) \
    $(foreach check,physical supplies $(addprefix corner_,$(HANDOFF_CORNERS)) $(addprefix mode_,$(HANDOFF_MODES)) gds,\
        --readback $(HANDOFF)/readback/$(level)_$(check).txt))
endef

handoff: handoff-titanite_bti
	$(handoff_manifest)

# The manifest of the sets already written, such as the partition's alone
handoff-manifest:
	$(handoff_manifest)

# BAD INPUTS
# Each case spoils one view of the partition's set, or of the top's for the keep-out, and passes
# only when its read-back check fails with the fault named here.
HANDOFF_BAD := build/handoff_bad

# case:check:corner or mode:fault
HANDOFF_BAD_CASES := \
    spef_net:corner:slow:parasitics.*unannotated \
    lef_pin:physical::layout.*not.in.the.abstract \
    lef_size:physical::layout.*die.area \
    liberty_corner:corner:typ:not.the.kit.s.corner \
    netlist_cell:corner:slow:netlist.*sg13g2_buf_2_unknown \
    netlist_supply:supplies::supply.pins.on.no.net \
    sdc_port:mode:func:constraints.*not.found \
    sdc_clock:mode:func:slack.differs

HANDOFF_BAD_TOP_CASES := \
    lef_keepout:physical::shapes.in.the.keep-out.square \
    lef_outline:physical::outline.*is.not.the.die.less.the.keep-out.square

HANDOFF_BAD_GDS_CASES := \
    gds_top:top.cell \
    gds_label:without.their.label

# $(call handoff_bad_case,CASE,CHECK,CORNER_OR_MODE,FAULT,LEVEL)
define handoff_bad_case
$(HANDOFF_BAD)/$(1).txt: handoff-$(5) scripts/handoff_bad.py scripts/handoff_readback.tcl
	$(PYTHON) scripts/handoff_bad.py --case $(1) --good $(HANDOFF)/$(5) --design $(5) --out $(HANDOFF_BAD)/$(1)
	$$(call handoff_check,$(5),$(HANDOFF_BAD)/$(1),$(2),$(3),$(HANDOFF_BAD)/$(1).txt,$(4))
endef

# $(call handoff_bad_cases,CASES,LEVEL)
handoff_bad_cases = $(foreach case,$(1),$(eval $(call handoff_bad_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(if $(filter physical supplies,$(word 2,$(subst :, ,$(case)))),,$(word 3,$(subst :, ,$(case)))),$(lastword $(subst :, ,$(case))),$(2))))
$(call handoff_bad_cases,$(HANDOFF_BAD_CASES),bti_partition)
$(call handoff_bad_cases,$(HANDOFF_BAD_TOP_CASES),titanite_bti)

define handoff_bad_gds_case
$(HANDOFF_BAD)/$(1).txt: handoff-bti_partition scripts/handoff_bad.py scripts/handoff_gds.py
	$(PYTHON) scripts/handoff_bad.py --case $(1) --good $(HANDOFF)/bti_partition --design $(PART) --out $(HANDOFF_BAD)/$(1)
	$$(call handoff_gds,bti_partition,$(HANDOFF_BAD)/$(1),$(HANDOFF_BAD)/$(1).txt,$(2))
endef
$(foreach case,$(HANDOFF_BAD_GDS_CASES),$(eval $(call handoff_bad_gds_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))))

handoff-bad: $(foreach case,$(HANDOFF_BAD_CASES) $(HANDOFF_BAD_TOP_CASES) $(HANDOFF_BAD_GDS_CASES),$(HANDOFF_BAD)/$(firstword $(subst :, ,$(case))).txt)
	@grep -H -E '^(CAUGHT|MISSED)' $^

.PHONY: handoff handoff-bti_partition handoff-titanite_bti handoff-manifest handoff-bad

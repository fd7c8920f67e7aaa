# EQUIVALENCE
# Included after the Makefile, whose level variables the recipes expand when they run.
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 480
EQUIV_TIMEOUT ?= 600
# Inputs held in functional mode: the partition has no test_mode, since the top bypasses its reset
PART_EQUIV_HELD := scan_en
TOP_EQUIV_HELD := scan_en test_mode
EQUIV_SCAN_OUTPUTS := scan_out
PART_EQUIV_SOURCE ?=
TOP_EQUIV_SOURCE ?=

# placed stage of each flow
equiv_placed = $(filter-out %_global_place,$(filter %_place,$(foreach stage,$(1),$(firstword $(subst :, ,$(stage))))))

# $(call equivalence,TOP,BUILD,FILES,SETTINGS,CLOCKS,PLACED,BOXES,SOURCE,HELD)
define equivalence
mkdir -p build/equiv/$(1)
@EQUIV_TOP=$(1) EQUIV_BUILD=$(2) EQUIV_FILES="$(3)" EQUIV_SETTINGS=$(4) EQUIV_CLOCKS="$(5)" \
EQUIV_PLACED=$(6) EQUIV_BOXES="$(7)" EQUIV_SOURCE="$(8)" EQUIV_WORK=build/equiv/$(1) \
EQUIV_CONSTANTS="$(9)" EQUIV_SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" \
EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
EQUIV_SYNTH=$(SYNTH_TOOL) EQUIV_LAYOUT=$(LAYOUT_TOOL) EQUIV_CHECK=$(EQUIV_TOOL) \
FLOW_BUILD=$(2) FLOW_THREADS=$(EQUIV_THREADS) \
timeout $(EQUIV_TIMEOUT) tclsh tools/equiv.tcl
endef

# The partition is proved at its own level and stands as a black box in the top.
bti_partition-equiv:
	$(call equivalence,$(PART),$(PART_BUILD),$(PART_RTL),$(PART_SETTINGS),clk,$(call equiv_placed,$(PART_STAGES)),,$(PART_EQUIV_SOURCE),$(PART_EQUIV_HELD))

titanite_bti-equiv:
	$(call equivalence,$(TOP),$(TOP_BUILD),$(TOP_RTL),$(TOP_SETTINGS),clk acq_clk jtag_tck,$(call equiv_placed,$(TOP_STAGES)),$(PART),$(TOP_EQUIV_SOURCE),$(TOP_EQUIV_HELD))

.PHONY: bti_partition-equiv titanite_bti-equiv

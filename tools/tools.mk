SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,SETTINGS,OUT)
define synthesize
mkdir -p $(5)/reports $(5)/logs
rm -rf $(5)/stages
SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_SETTINGS=$(4) SYNTH_OUT=$(5) \
SYNTH_THREADS=$(THREADS) FLOW_BUILD=$(5) FLOW_THREADS=$(THREADS) \
$(SYNTH_TOOL) --run-record $(5)/reports/1_synth.run.json tools/synth.tcl \
    > $(5)/logs/1_synth.log 2>&1 || { tail -30 $(5)/logs/1_synth.log; exit 1; }
endef

# LAYOUT
# $(call layout,SCRIPT,BUILD,STAGE[,ENVIRONMENT])
define layout
mkdir -p $(2)/reports $(2)/logs
$(4) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
$(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1) \
    > $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }
endef

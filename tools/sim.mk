# SIMULATION
# $(call simulate,FOLDER,FILE_LIST,TOP,LOG[,ARGUMENTS])
# Runs in FOLDER, so that the testbench finds the set-up files written there. Netlists run from X
# with the kit's cell models and their specify blocks off.
define simulate
cd $(1) && $(SIM_TOOL) sim -f $(abspath $(2)) --top $(3) --seed 1 -nospecify --timescale 1ns/1ps \
    --threads $(DFT_THREADS) $(5) > $(abspath $(4)) 2>&1
endef

# $(call activity,SAIF,SCOPE,FROM_PS): simulation arguments for net activity of SCOPE from FROM_PS on
define activity
--activity $(abspath $(1)) --activity-scope $(2) --activity-from $(3)
endef

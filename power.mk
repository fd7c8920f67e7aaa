# POWER AT EACH LOAD
# Sign-off's power on the bench's own run of each load, between the figures that the bench prints
# for that run. Full load is the whole sign-off run of each level. For the partial and idle loads
# the partition runs first, with power alone. The top takes a hardened block's power only from a
# whole run that passed, which is the full-load one, so it counts each partition at the
# partition's power of the same load through power.macro_mw, in a file written here from the
# partition's report.
SIGNOFF_POWER ?= build/signoff-power
SIGNOFF_POWER_JOBS ?= 4
POWER_LOADS := partial idle
POWER_COPIES := 4

POWER_WINDOW_partial := partial_start_ns partial_end_ns
POWER_WINDOW_idle := idle_start_ns idle_end_ns

# $(call power_run,LEVEL,LOAD[,FLAGS])
define power_run
signoff run signoff/$(1).toml --only power -D workload=test=$(2) -D power_from=$(word 1,$(POWER_WINDOW_$(2))) \
    -D power_to=$(word 2,$(POWER_WINDOW_$(2))) $(3) --out $(SIGNOFF_POWER)/$(1)-$(2) -j $(SIGNOFF_POWER_JOBS)

endef

# $(call power_macro,LOAD): the partition's power of that load, as the top's power.macro_mw
define power_macro
$(PYTHON) -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
    open(sys.argv[2], "w").write("# Written by power.mk from %s\n[power]\nmacro_mw.bti_partition = %.6f\n" % (sys.argv[1], power))' \
    $(SIGNOFF_POWER)/bti_partition-$(1)/report.json $(SIGNOFF_POWER)/power-$(1).toml

endef

# $(call power_reports,LOAD): the top's and the partition's report of one load
power_reports = $(SIGNOFF_POWER)/titanite_bti-$(1)/report.json $(SIGNOFF_POWER)/bti_partition-$(1)/report.json

POWER_RATIO_ARGS = --full build/signoff/titanite_bti/report.json build/signoff/bti_partition/report.json \
    --partial $(call power_reports,partial) --copies $(POWER_COPIES)

signoff-power-runs:
	$(foreach load,$(POWER_LOADS),$(call power_run,bti_partition,$(load))$(call power_macro,$(load))$(call power_run,titanite_bti,$(load),-D part_power=$(SIGNOFF_POWER)/power-$(load).toml))

signoff-power-check:
	$(PYTHON) scripts/power_ratios.py $(POWER_RATIO_ARGS) --idle $(call power_reports,idle) \
	    > $(SIGNOFF_POWER)/ratios.txt || { cat $(SIGNOFF_POWER)/ratios.txt; exit 1; }
	cat $(SIGNOFF_POWER)/ratios.txt

signoff-power:
	$(MAKE) signoff-power-runs
	$(MAKE) signoff-power-check

# The top's idle power raised to its full-load power, which must fail the idle limit
signoff-power-bad:
	mkdir -p $(SIGNOFF_POWER)/bad
	$(PYTHON) -c 'import json, sys; idle = json.load(open(sys.argv[1])); full = json.load(open(sys.argv[2])); \
	    idle["figures"]["power_mw"] = full["figures"]["power_mw"]; json.dump(idle, open(sys.argv[3], "w"))' \
	    $(SIGNOFF_POWER)/titanite_bti-idle/report.json build/signoff/titanite_bti/report.json \
	    $(SIGNOFF_POWER)/bad/report.json
	! $(PYTHON) scripts/power_ratios.py $(POWER_RATIO_ARGS) \
	    --idle $(SIGNOFF_POWER)/bad/report.json $(SIGNOFF_POWER)/bti_partition-idle/report.json \
	    > $(SIGNOFF_POWER)/bad/ratios.txt
	grep -E "^idle|ERROR" $(SIGNOFF_POWER)/bad/ratios.txt
	grep -q "^ERROR idle standard-cell power" $(SIGNOFF_POWER)/bad/ratios.txt

.PHONY: signoff-power signoff-power-runs signoff-power-check signoff-power-bad

# Continuous integration: what every landing must pass. `make -f ci.mk ci` from a clean checkout.
include Makefile
-include tools/equiv.mk
-include checks.mk

CI_OUT := build/signoff
CI_JOBS ?= 8

# Both levels route, so CI runs each through detailed routing, ECO and finishing.
CI_PART_STAGE ?= final
CI_TOP_STAGE ?= final
CI_PART_DEF ?= $(PART_BUILD)/8_place.def
CI_TOP_DEF ?= $(TOP_BUILD)/7_place.def
# Utilization counts the clock tree, repair and hold cells, so it is checked on the routed DEF.
CI_PART_FLOORPLAN_DEF ?= $(PART_FINAL)/$(PART).def

ci: ci-model ci-function ci-flow ci-early ci-equiv ci-check
	@echo "CI: every step passed"

.PHONY: ci ci-model ci-function ci-flow ci-early ci-equiv ci-check

# REFERENCE MODEL
ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/gen_cases.py --check

# RTL, TESTBENCH, MUTANTS AND COVERAGE
# Coverage joined at the RTL freeze.
ci-function:
	signoff run signoff/bti_partition.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/ci-bti_partition-function
	signoff run signoff/titanite_bti.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/ci-titanite_bti-function

# FLOW AT FULL SIZE
ci-flow:
	$(MAKE) bti_partition-$(CI_PART_STAGE) bti_partition-views
	$(MAKE) titanite_bti-$(CI_TOP_STAGE)

# CONSTRAINTS ON THE PLACED LEVELS
ci-early: ci-flow
	signoff run signoff/bti_partition.toml --early $(CI_PART_DEF) -j $(CI_JOBS) --out $(CI_OUT)/ci-bti_partition-early
	signoff run signoff/titanite_bti.toml --early $(CI_TOP_DEF) -j $(CI_JOBS) --out $(CI_OUT)/ci-titanite_bti-early

# EQUIVALENCE OF THE LAST NETLISTS
ci-equiv: ci-flow
	$(MAKE) -f ci.mk bti_partition-equiv titanite_bti-equiv

# FLOORPLAN, SCAN AND STAGE RESULTS
ci-check: ci-flow
	$(PYTHON) scripts/check_floorplan.py --area-target $(PART_AREA_TARGET) --def $(CI_PART_FLOORPLAN_DEF) --settings $(PART_SETTINGS) --pending signoff/pending
	$(PYTHON) scripts/check_top_floorplan.py --die-area-target $(DIE_AREA_TARGET) --def $(CI_TOP_DEF) --settings $(TOP_SETTINGS) --lef $(TOP_PART_VIEWS)/bti_partition.lef --pending signoff/pending
	$(PYTHON) scripts/check_stage.py --pending signoff/pending bti_partition $(PART_BUILD)/reports titanite_bti $(TOP_BUILD)/reports
	$(MAKE) -f ci.mk check-stage-bad

# BAD INPUTS OF THE STAGE CHECK
# Each copy of the partition's reports carries one fault, on which the stage check must fail: a
# router marker or an antenna fault left by the ECO stage, no hold report, and a net whose wire
# is taken out of the final database.
STAGE_BAD := build/check-stage-bad
STAGE_FAULTS := violations antennas hold unrouted

check-stage-bad:
	rm -rf $(STAGE_BAD)
	for fault in $(STAGE_FAULTS); do mkdir -p $(STAGE_BAD)/$$fault && cp $(PART_BUILD)/reports/*.txt $(STAGE_BAD)/$$fault/ || exit 1; done
	sed -i 's/^violations 0$$/violations 1/' $(STAGE_BAD)/violations/12_eco_summary.txt
	sed -i 's/^antennas 0$$/antennas 1/' $(STAGE_BAD)/antennas/12_eco_summary.txt
	rm $(STAGE_BAD)/hold/12_eco_hold.txt
	$(call layout,scripts/unroute_net.tcl,$(STAGE_BAD)/unrouted,unroute,UNROUTE_DB=$(PART_BUILD)/13_finish.odb \
	    UNROUTE_NET=rst_n UNROUTE_REPORT=$(STAGE_BAD)/unrouted/13_finish_summary.txt)
	for fault in $(STAGE_FAULTS); do \
	    ! $(PYTHON) scripts/check_stage.py --pending signoff/pending bti_partition $(STAGE_BAD)/$$fault \
	        > $(STAGE_BAD)/$$fault.txt || exit 1; \
	    grep -E "^FAIL .*($$fault|no hold)" $(STAGE_BAD)/$$fault.txt || exit 1; \
	done
	@echo "the stage check fails on each bad input"

.PHONY: check-stage-bad

# HAND-OFF
# What chip integration takes from each level: layout, abstract, timing views by corner,
# netlist, parasitics and constraints.
HANDOFF := build/handoff

handoff: bti_partition-gds bti_partition-views titanite_bti-gds titanite_bti-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bti_partition $(HANDOFF)/titanite_bti
	cp $(PART_FINAL)/$(PART).gds $(PART_FINAL)/$(PART).def $(PART_FINAL)/$(PART).v $(PART_BUILD)/12_eco.spef \
	    $(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/$(PART)_*.lib $(PART_VIEWS)/$(PART)_views.sdc \
	    constraints/$(PART).sdc $(HANDOFF)/bti_partition/
	mv $(HANDOFF)/bti_partition/12_eco.spef $(HANDOFF)/bti_partition/$(PART).spef
	cp $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).def $(TOP_BUILD)/final/$(TOP).v \
	    $(TOP_BUILD)/final/$(TOP).spef $(TOP_VIEW_DIR)/$(TOP).lef $(TOP_VIEW_DIR)/$(TOP)_*.lib \
	    $(TOP_VIEW_DIR)/$(TOP)_views.sdc constraints/$(TOP).sdc $(HANDOFF)/titanite_bti/
	ls -l $(HANDOFF)/*

.PHONY: handoff

# hand-off views of the top from its finished layout, with their stamps and logs in HANDOFF_RUN
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_MODES := func mbist shift
handoff_levels := laredo_gcb $(PARTITIONS)
handoff_partition_views := $(foreach block,$(PARTITIONS),$(call handoff_views,$(block)))

# the flow extracts with the kit's one set of rules, which serves every timing corner, so each level has one SPEF
handoff_copies := laredo_gcb.gds $(addsuffix .v,$(handoff_levels)) $(addsuffix .spef,$(handoff_levels))
handoff_written := laredo_gcb.lef $(foreach corner,$(VIEW_CORNERS),laredo_gcb_$(lastword $(subst :, ,$(corner))).lib) \
  $(foreach mode,$(HANDOFF_MODES),laredo_gcb_$(mode).sdc)
handoff_files := $(addprefix $(HANDOFF)/,$(handoff_copies) $(handoff_written))

# the layout, the netlists and the extractions as the finish stage wrote them
define handoff_copy
$(HANDOFF_RUN)/$1.sig: $(BUILD)/$2/8_finish.odb FORCE
	$$(call sign,$$@,$(BUILD)/$2/8_finish.$3)
$(HANDOFF)/$1: $(HANDOFF_RUN)/$1.sig
	cp $(BUILD)/$2/8_finish.$3 $$@
endef
$(eval $(call handoff_copy,laredo_gcb.gds,laredo_gcb,gds))
$(foreach level,$(handoff_levels),$(eval $(call handoff_copy,$(level).v,$(level),v)) \
  $(eval $(call handoff_copy,$(level).spef,$(level),spef)))

# the abstract, the timing views and the constraints, each written by the router in a session of its own
define handoff_view
$(HANDOFF_RUN)/$1.sig: $(BUILD)/laredo_gcb/8_finish.odb $(handoff_partition_views) FORCE
	$$(call sign,$$@,$$< $(BUILD)/laredo_gcb/8_finish.spef $$(call script_inputs,laredo_gcb,flow/handoff.tcl) \
	  $(handoff_partition_views))
$(HANDOFF)/$1: $(HANDOFF_RUN)/$1.sig
	DESIGN=laredo_gcb BUILD_DIR=$(BUILD)/laredo_gcb PARTITION_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF) $2 \
	  $$(ROUTER) -log $(HANDOFF_RUN)/$1.log flow/handoff.tcl
endef
$(eval $(call handoff_view,laredo_gcb.lef,HANDOFF_VIEW=abstract))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_view,laredo_gcb_$(lastword $(subst :, ,$(corner))).lib,\
  HANDOFF_VIEW=timing CORNER=$(firstword $(subst :, ,$(corner))))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,laredo_gcb_$(mode).sdc,HANDOFF_VIEW=constraints HANDOFF_MODE=$(mode))))

# The read-back of the views in folder 1, with its work in folder 2, in two fresh sessions: the netlist, the
# parasitics, the constraints and the layout, then the abstract and the timing views against the netlist's ports.
# The second session gives the verdict, and fails where the first left no results. It passes only where that
# session ends well and the report's last line says so.
handoff_readback = mkdir -p $2 && rm -f $1/readback.txt $2/readback_*; \
  HANDOFF_DIR=$1 HANDOFF_WORK=$2 HANDOFF_CHECK=netlist $(ROUTER) -log $2/readback_netlist.log flow/handoff_check.tcl \
    > /dev/null; \
  HANDOFF_DIR=$1 HANDOFF_WORK=$2 HANDOFF_CHECK=views $(ROUTER) -log $2/readback_views.log flow/handoff_check.tcl \
    > /dev/null \
  && tail -1 $1/readback.txt 2>/dev/null | grep -q '^READBACK PASS'

# the read-back runs on every call, whether or not a view was written again
handoff: $(handoff_files)
	@$(call handoff_readback,$(HANDOFF),$(HANDOFF_RUN)); status=$$?; \
	cat $(HANDOFF)/readback.txt 2>/dev/null || echo "handoff: the read-back wrote no report"; \
	exit $$status

# The read-back on damaged copies: each case is a folder of links to the views, with one link replaced by a damaged
# copy. The views as they are must pass, and each damaged case must fail at the check of its view.
HANDOFF_TEST := $(BUILD)/handoff-selftest
handoff_cases := intact liberty parasitics constraints abstract layout
handoff_damaged_liberty := laredo_gcb_tt.lib
handoff_damage_liberty = awk '/pin\("hit_valid"\)/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
  if (depth == 0) skip = 0; next } { print }' $(HANDOFF)/laredo_gcb_tt.lib
handoff_damaged_parasitics := laredo_gcb.spef
handoff_damage_parasitics = awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } skip { if (/^\*END/) skip = 0; next } { print }' \
  $(HANDOFF)/laredo_gcb.spef
handoff_damaged_constraints := laredo_gcb_mbist.sdc
handoff_damage_constraints = { cat $(HANDOFF)/laredo_gcb_mbist.sdc; echo 'set_case_analysis 0 [get_ports hit_strobe]'; }
handoff_damaged_abstract := laredo_gcb.lef
handoff_damage_abstract = awk '/^  PIN res_valid$$/ { turn = 1 } turn && /DIRECTION OUTPUT/ { sub(/OUTPUT/, "INPUT"); turn = 0 } \
  { print }' $(HANDOFF)/laredo_gcb.lef
handoff_damaged_layout := laredo_gcb.gds
handoff_damage_layout = head -c 1000000 $(HANDOFF)/laredo_gcb.gds
handoff_expected_intact = ^READBACK PASS (
handoff_expected_liberty = ^FAIL timing view tt: .*1 missing (hit_valid)
handoff_expected_parasitics = ^FAIL parasitics laredo_gcb: .*unannotated loaded nets [1-9]
handoff_expected_constraints = ^FAIL constraints mbist: .*warnings [1-9][0-9]*, unknown objects [1-9]
handoff_expected_abstract = ^FAIL abstract: .*1 other direction (res_valid)
handoff_expected_layout = ^FAIL layout: could not run

handoff-selftest: $(handoff_files)
	@rm -rf $(HANDOFF_TEST)
	@failed=0; \
	$(foreach case,$(handoff_cases),mkdir -p $(HANDOFF_TEST)/$(case); \
	  for view in $(notdir $(handoff_files)); do \
	    ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_TEST)/$(case)/$$view; \
	  done; \
	  $(if $(handoff_damaged_$(case)),rm $(HANDOFF_TEST)/$(case)/$(handoff_damaged_$(case)) && \
	    $(handoff_damage_$(case)) > $(HANDOFF_TEST)/$(case)/$(handoff_damaged_$(case));) \
	  ($(call handoff_readback,$(HANDOFF_TEST)/$(case),$(HANDOFF_TEST)/$(case)/run)); \
	  outcome=$$([ $$? = 0 ] && echo pass || echo fail); \
	  found=$$(grep -m1 '$(handoff_expected_$(case))' $(HANDOFF_TEST)/$(case)/readback.txt 2>/dev/null); \
	  if [ $$outcome = $(if $(filter intact,$(case)),pass,fail) ] && [ -n "$$found" ]; then \
	    echo "pass $(case): the read-back gives $$outcome, $$found"; \
	  else \
	    echo "FAIL $(case): the read-back gives $$outcome, and its report has no line like $(handoff_expected_$(case))"; \
	    failed=1; \
	  fi;) \
	[ $$failed -eq 0 ] && echo "handoff-selftest: $(words $(handoff_cases)) cases behave as expected"

.PHONY: handoff handoff-selftest

include tools/tools.mk
include tools/sim.mk

LEVELS := gcb_tile gcb_finder laredo_gcb
PARTITIONS := gcb_tile gcb_finder
BUILD := build

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all ci lint bench counts FORCE $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

all: $(addprefix synth-,$(LEVELS))

# the multicycle path of the memory-test enable, checked by simulation
include mk/mbist_mcp.mk

# the second bench of the top
include mk/commit_carry.mk

# hand-off files and their checks
include mk/testmap.mk

# design description
design_of = $(if $(filter laredo_gcb,$1),design.json,designs/$1.json)
query = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$2; print("\n".join(value) if isinstance(value, list) else value)' $1)
rtl_of = $(call query,$(call design_of,$1),["files"])
boxes_of = $(if $(filter laredo_gcb,$1),$(PARTITIONS))
models := rtl/models/gcb_fault_pkg.sv $(filter-out rtl/models/gcb_fault_pkg.sv,$(wildcard rtl/models/*.sv))

# content stamps, so that a stage reruns when the sha256 of its inputs changes, whatever their dates
define sign
	@mkdir -p $(dir $1)
	@sha256sum $2 /dev/null > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# synthesis
# the top synthesizes on its partitions' slow views, which are made first; a test for their presence once let a
# clean build synthesize the top on bare black boxes
views_of = $(foreach block,$(call boxes_of,$1),$(BUILD)/$(block)/$(block)_ss.lib)
synth_inputs = $(call rtl_of,$1) $(wildcard constraints/$1/*.sdc) tools/synth.tcl tools/tools.mk $(call views_of,$1)

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v

$(BUILD)/%/1_synth.sig: FORCE
	$(call sign,$@,$(call synth_inputs,$*))
$(BUILD)/laredo_gcb/1_synth.sig: $(call views_of,laredo_gcb)

# one synthesis at a time, as each takes all of its threads
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sig
	flock $(BUILD)/.synthesis.lock $(SYNTH) -top $* -out $(BUILD)/$* -sdc constraints/$*/func.sdc \
	  $(foreach box,$(call boxes_of,$*),-box $(box)) $(foreach lib,$(call views_of,$*),-lib $(lib)) \
	  -- $(call rtl_of,$*) > $(BUILD)/$*/1_synth.log 2>&1 || { tail -20 $(BUILD)/$*/1_synth.log; exit 1; }
	@$(SYNTH_ESTIMATE) $(BUILD)/$*/1_synth.log >> $(BUILD)/$*/synth/summary.txt
	@cat $(BUILD)/$*/synth/summary.txt

# cells, area, slack and threshold shares of every synthesized level
counts:
	@mkdir -p $(BUILD)
	@printf '%-12s %7s %6s %6s %9s %9s %6s %6s %9s %9s\n' level cells flops macros cell_um2 macro_um2 lvt_% slvt_% slack_ps estimate > $(BUILD)/counts.txt
	@for level in $(LEVELS); do \
	  [ -f $(BUILD)/$$level/synth/summary.txt ] && awk -v level=$$level '{ value[$$1] = $$2 } \
	    END { printf "%-12s %7d %6d %6d %9.1f %9.1f %6.1f %6.1f %9.0f %9s\n", level, value["cells"], value["flops"], \
	      value["macros"], value["cell_area"], value["macro_area"], 100 * value["lvt"] / value["cells"], \
	      100 * value["slvt"] / value["cells"], value["setup_slack_ps"], value["estimate_slack_ps"] }' \
	    $(BUILD)/$$level/synth/summary.txt >> $(BUILD)/counts.txt; \
	done; true
	@cat $(BUILD)/counts.txt

# cells of every finished level by what added them, against the synthesized count
placed-counts:
	@python3 scripts/placed_counts.py $(BUILD) | tee $(BUILD)/placed_counts.txt
.PHONY: placed-counts

# equivalence of the last netlist of a level with its RTL
last_netlist = $(lastword $(wildcard $(foreach stage,1_synth $(STAGES),$(BUILD)/$1/$(stage).v)))
clock_ports = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(call design_of,$1))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/1_synth.v
	$(EQUIV) -top $* -netlist $(call last_netlist,$*) -stages $(BUILD)/$*/stages -work $(BUILD)/$*/equiv \
	  $(foreach clock,$(call clock_ports,$*),-clock $(clock)) $(foreach box,$(call boxes_of,$*),-box $(box)) \
	  -- $(call rtl_of,$*)

# lint of every level, by Verilator and by the synthesis reader, where unused parameters and bits are not reported
# because the package's constants and helper functions are shared
lint:
	@mkdir -p $(BUILD)
	@for level in $(LEVELS); do \
	  design=$$([ $$level = laredo_gcb ] && echo design.json || echo designs/$$level.json); \
	  files="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$design)"; \
	  models="rtl/models/gcb_fault_pkg.sv $$(python3 -c 'import json, os, sys; print(" ".join(path for name in json.load(open(sys.argv[1]))["macros"] if os.path.exists(path := f"rtl/models/{name}.sv")))' $$design)"; \
	  echo "lint $$level"; \
	  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module $$level $$models $$files || exit 1; \
	  mkdir -p $(BUILD)/$$level; \
	  $(SYNTH_LINT) --top $$level $$models $$files > $(BUILD)/$$level/lint.log 2>&1 || { cat $(BUILD)/$$level/lint.log; exit 1; }; \
	done

# one build of the testbench, then every run of design.json as sign-off runs it
bench_top = $(call query,design.json,["bench"]["top"])
bench_files = $(call query,design.json,["bench"]["files"])
first_period = $(call query,design.json,["clocks"][0]["period_ns"])

bench:
	@mkdir -p $(BUILD)/laredo_gcb/bench
	$(call sim_compile,$(bench_top),$(BUILD)/laredo_gcb/bench/obj,bench,4) \
	  $(call rtl_of,laredo_gcb) $(models) $(bench_files) > $(BUILD)/laredo_gcb/bench/build.log 2>&1 \
	  || { tail -20 $(BUILD)/laredo_gcb/bench/build.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BUILD)/laredo_gcb/bench/runs.txt
	@failed=0; while read -r words; do \
	  name=$$(echo "$$words" | sed 's/^+//; s/ +/,/g'); \
	  timeout 600 $(BUILD)/laredo_gcb/bench/obj/bench $$words +period_ns=$(first_period) > "$(BUILD)/laredo_gcb/bench/$$name.log" 2>&1; \
	  if grep '^BENCH' "$(BUILD)/laredo_gcb/bench/$$name.log" | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$(BUILD)/laredo_gcb/bench/$$name.log"; then \
	    echo "pass $$name"; else echo "FAIL $$name"; failed=$$((failed + 1)); fi; \
	done < $(BUILD)/laredo_gcb/bench/runs.txt; \
	[ $$failed -eq 0 ]

# The arrival window that the event interval must hold at, each seed giving other random hits and weights. The
# run stays out of design.json while it fails, because the sign-off command's mutants check needs every run to
# pass with no mutant on. arrival-held runs the largest window that held on every seed, and arrival-sweep writes
# the runs that found it.
ARRIVAL_WINDOW ?= 550
ARRIVAL_HELD := 320
ARRIVAL_SEEDS ?= 1000
ARRIVAL_JOBS ?= 4
ARRIVAL_BENCH := $(BUILD)/laredo_gcb/arrival/obj/bench

arrival-bench:
	@mkdir -p $(BUILD)/laredo_gcb/arrival
	$(call sim_compile,$(bench_top),$(BUILD)/laredo_gcb/arrival/obj,bench,4) \
	  $(call rtl_of,laredo_gcb) $(models) $(bench_files) > $(BUILD)/laredo_gcb/arrival/build.log 2>&1 \
	  || { tail -20 $(BUILD)/laredo_gcb/arrival/build.log; exit 1; }

arrival arrival-held: arrival-bench
	@window=$(if $(filter arrival-held,$@),$(ARRIVAL_HELD),$(ARRIVAL_WINDOW)); \
	python3 scripts/arrival_sweep.py $(ARRIVAL_BENCH) --windows $$window:$$window:1 --seeds $(ARRIVAL_SEEDS) \
	  --jobs $(ARRIVAL_JOBS) --period $(first_period) \
	  && echo "pass $@, window $$window, seeds 1 to $(ARRIVAL_SEEDS)" \
	  || { echo "FAIL $@, window $$window, seeds 1 to $(ARRIVAL_SEEDS)"; exit 1; }

arrival-sweep: arrival-bench
	python3 scripts/arrival_sweep.py $(ARRIVAL_BENCH) --windows 260:550:10 --seeds $(ARRIVAL_SEEDS) \
	  --jobs $(ARRIVAL_JOBS) --period $(first_period) --csv runs/arrival_seeds.csv
.PHONY: arrival-bench arrival arrival-held arrival-sweep

# the same runs in four states, so that an unknown control output or result fails the run
bench-4state:
	@mkdir -p $(BUILD)/laredo_gcb/bench4
	@printf '%s\n' $(call rtl_of,laredo_gcb) $(models) $(filter-out $(call rtl_of,laredo_gcb) $(models),$(bench_files)) \
	  > $(BUILD)/laredo_gcb/bench4/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BUILD)/laredo_gcb/bench4/runs.txt
	@failed=0; while read -r words; do \
	  name=$$(echo "$$words" | sed 's/^+//; s/ +/,/g'); \
	  $(call sim_four_state,$(BUILD)/laredo_gcb/bench4/files.f,$(bench_top),4) $$words +period_ns=$(first_period) \
	    > "$(BUILD)/laredo_gcb/bench4/$$name.log" 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep '^BENCH' "$(BUILD)/laredo_gcb/bench4/$$name.log" | tail -1 | grep -q '^BENCH PASS'; then \
	    echo "pass $$name"; else echo "FAIL $$name"; failed=$$((failed + 1)); fi; \
	done < $(BUILD)/laredo_gcb/bench4/runs.txt; \
	[ $$failed -eq 0 ]
.PHONY: bench-4state

# simulations of the assembled netlist: the top's netlist of NETLIST_STAGE with both partitions' final netlists,
# the kit's cell models and the project's macro models
NETLIST_STAGE ?= 8_finish
NETSIM := $(BUILD)/netsim
NETSIM_THREADS := 3
NETSIM_TIMEOUT ?= 1200
SCAN_BREAK_BIT ?= 35
NETSIM_TWO_STATE = $(call sim_compile,gcb_netlist_tb,$(NETSIM)/obj,netsim,$(NETSIM_THREADS)) -f $(NETSIM)/files.f
NETSIM_FOUR_STATE = $(call sim_four_state,$(NETSIM)/files.f,gcb_netlist_tb,$(NETSIM_THREADS))

scan-sim mbist-sim xcheck:
	@BUILD=$(BUILD) NETSIM=$(NETSIM) NETLIST_STAGE=$(NETLIST_STAGE) NETSIM_TIMEOUT=$(NETSIM_TIMEOUT) \
	  SCAN_BREAK_BIT=$(SCAN_BREAK_BIT) NETSIM_TWO_STATE='$(NETSIM_TWO_STATE)' NETSIM_FOUR_STATE='$(NETSIM_FOUR_STATE)' \
	  scripts/netsim.sh $(patsubst %-sim,%,$@)
.PHONY: scan-sim mbist-sim xcheck

# physical stages, each a script of flow/ run by the router from the project root, with a checkpoint named after its
# stage's script, and each stage starts from the one before
STAGES := 2_floorplan 3_pdn 4_scan 5_place 6_cts 7_route 7_eco 8_finish
stage_script = flow/$(word 2,$(subst _, ,$(basename $(notdir $1)))).tcl
# a script's inputs: the shared part of the flow, the script's own hooks, the level's settings and constraints
script_inputs = $2 flow/common.tcl $(if $(filter flow/cts.tcl flow/route.tcl flow/eco.tcl flow/finish.tcl,$2),flow/timing.tcl) \
  $(if $(filter flow/finish.tcl,$2),flow/stream.py) $(wildcard tools/hooks/$(basename $(notdir $2))*.tcl) \
  $(wildcard flow/settings/$1.tcl) $(wildcard constraints/$1/*.sdc) tools/tools.mk
flow_inputs = $(call script_inputs,$1,$(call stage_script,$2)) \
  $(if $(filter laredo_gcb,$1),$(foreach block,$(PARTITIONS),$(call handoff_views,$(block))))

define stage_rules
$(BUILD)/%/$1.sig: $(BUILD)/%/$2 FORCE
	$$(call sign,$$@,$$< $$(call flow_inputs,$$*,$$@))
$(foreach level,$(LEVELS),$(eval $(word 2,$(subst _, ,$1))-$(level): $(BUILD)/$(level)/$1.odb))
endef
$(eval $(call stage_rules,2_floorplan,1_synth.v))
$(eval $(call stage_rules,3_pdn,2_floorplan.odb))
$(eval $(call stage_rules,4_scan,3_pdn.odb))
$(eval $(call stage_rules,5_place,4_scan.odb))
$(eval $(call stage_rules,6_cts,5_place.odb))
$(eval $(call stage_rules,7_route,6_cts.odb))
$(eval $(call stage_rules,7_eco,7_route.odb))
$(eval $(call stage_rules,8_finish,7_eco.odb))
.PHONY: $(foreach stage,floorplan pdn scan place cts route eco finish,$(addprefix $(stage)-,$(LEVELS)))

# the top's GDS merges the partitions' own
$(BUILD)/laredo_gcb/8_finish.sig: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/8_finish.odb)

$(BUILD)/%.odb: $(BUILD)/%.sig
	DESIGN=$(patsubst %/,%,$(dir $*)) BUILD_DIR=$(BUILD)/$(patsubst %/,%,$(dir $*)) \
	  $(ROUTER) -log $(BUILD)/$*.log $(call stage_script,$@)

# hand-off views of each partition, where sign-off's configuration of the top looks for them: a LEF abstract and a
# Liberty view per corner, each corner in a router session of its own. They are written from the routed partition
# once it exists, else from the placed one, and say so in their first line; VIEW_STAGE picks the stage for all.
# A make of the top without it once rewrote the routed partitions' views from their placement in mid sign-off.
VIEW_STAGE ?=
view_stage_of = $(or $(VIEW_STAGE),$(if $(wildcard $(BUILD)/$1/8_finish.odb),8_finish,5_place))
VIEW_CORNERS := slow:ss typical:tt fast:ff
handoff_views = $(BUILD)/$1/$1.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$1/$1_$(lastword $(subst :, ,$(corner))).lib)

define view_rule
$(BUILD)/$1/$2.sig: $(BUILD)/$1/$(call view_stage_of,$1).odb FORCE
	$$(call sign,$$@,$$< $$(call script_inputs,$1,$3))
$(BUILD)/$1/$2: $(BUILD)/$1/$2.sig
	DESIGN=$1 BUILD_DIR=$(BUILD)/$1 VIEW_STAGE=$(call view_stage_of,$1) $4 \
	  $$(ROUTER) -log $(BUILD)/$1/$2.log $3
endef
$(foreach block,$(PARTITIONS),$(eval $(call view_rule,$(block),$(block).lef,flow/abstract.tcl,)) \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(block),$(block)_$(lastword $(subst :, ,$(corner))).lib,\
    flow/timing_model.tcl,CORNER=$(firstword $(subst :, ,$(corner)))))))

$(foreach block,$(PARTITIONS),$(eval views-$(block): $(call handoff_views,$(block))))
.PHONY: $(addprefix views-,$(PARTITIONS))

# the top reads its partitions' views at every stage
$(foreach stage,$(STAGES),$(BUILD)/laredo_gcb/$(stage).sig): $(foreach block,$(PARTITIONS),$(call handoff_views,$(block)))

# pictures of a placed level, a large one beside the database and a small one, in 16 colours, for the documents; the
# top's own cells are too small to draw at its size, so its pictures show their density, and a second one, also kept
# small in the documents, the estimated congestion
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
doc_picture = doc/layout_$(if $(filter laredo_gcb,$1),top,$1).png
picture_map = $(if $(filter laredo_gcb,$1),HEATMAP=Placement)

$(addprefix picture-,$(LEVELS)): picture-%: $(BUILD)/%/5_place.odb
	DESIGN=$* STAGE=5_place WIDTH=1600 OUTPUT=$(BUILD)/$*/5_place.png $(call picture_map,$*) \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	DESIGN=$* STAGE=5_place WIDTH=480 OUTPUT=$(BUILD)/$*/5_place_small.png $(call picture_map,$*) \
	  $(PICTURE) flow/picture.tcl >> $(BUILD)/$*/picture.log 2>&1
	convert $(BUILD)/$*/5_place_small.png -colors 16 PNG8:$(call doc_picture,$*)
	$(if $(filter laredo_gcb,$*),DESIGN=$* STAGE=5_place WIDTH=1600 OUTPUT=$(BUILD)/$*/5_place_congestion.png HEATMAP=RUDY \
	  $(PICTURE) flow/picture.tcl >> $(BUILD)/$*/picture.log 2>&1)
	$(if $(filter laredo_gcb,$*),convert $(BUILD)/$*/5_place_congestion.png -resize 800x -colors 32 PNG8:doc/congestion_top.png)
pictures: $(addprefix picture-,$(LEVELS))
.PHONY: pictures $(addprefix picture-,$(LEVELS))

# the finished top from its merged GDS: the top's wires from M4 up and its grid, with the outlines of the partitions
# and of their macros
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture-finished:
	@test -f $(BUILD)/laredo_gcb/8_finish.gds || { echo "picture-finished: no finished top in $(BUILD)"; exit 1; }
	$(LAYOUT_PYTHON) scripts/picture_finished.py $(BUILD)/laredo_gcb/8_finish.gds laredo_gcb $(BUILD)/laredo_gcb/8_finish.png 1600
	convert $(BUILD)/laredo_gcb/8_finish.png -resize 800x -colors 32 -strip PNG8:doc/layout_finished.png
.PHONY: picture-finished

# the floorplan check of every level that has been placed
check-floorplan:
	@levels="$(foreach level,$(LEVELS),$(if $(wildcard $(BUILD)/$(level)/5_place.def),$(level)))"; \
	[ -n "$$levels" ] || { echo "check-floorplan: no level has been placed"; exit 1; }; \
	failed=""; \
	for level in $$levels; do \
	  echo "== $$level"; \
	  python3 scripts/check_floorplan.py $$level --build $(BUILD) || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "check-floorplan failed on$$failed"; exit 1; }

# the targets that sign-off does not measure, on the finished layouts and the sign-off reports under CHECK_REPORTS
CHECK_REPORTS ?= $(BUILD)/signoff
TARGETS_TEST := $(BUILD)/check-targets

check-targets:
	python3 scripts/check_targets.py --build $(BUILD) $(CHECK_REPORTS)

# The check on copies of the tile's sign-off report: the copy as found must pass the tile's drop share, one whose
# drop figures are raised to 1.4% must fail it, and a folder without reports must fail it too.
check-targets-selftest:
	@rm -rf $(TARGETS_TEST) && mkdir -p $(TARGETS_TEST)/found/gcb_tile $(TARGETS_TEST)/raised/gcb_tile $(TARGETS_TEST)/none
	@source=$$(for folder in $(CHECK_REPORTS); do \
	  grep -ls '"drop/' $$folder/gcb_tile/report.json && break; done); \
	[ -n "$$source" ] || { echo "check-targets-selftest: no report of gcb_tile with drop figures in $(CHECK_REPORTS)"; exit 1; }; \
	cp $$source $(TARGETS_TEST)/found/gcb_tile/report.json; \
	sed -E '/"name": "drop\//{n;n;s/"text": "[0-9.]+ %/"text": "1.40000 %/}' $$source > $(TARGETS_TEST)/raised/gcb_tile/report.json; \
	grep -q '"text": "1.40000 %' $(TARGETS_TEST)/raised/gcb_tile/report.json \
	  || { echo "check-targets-selftest: the drop figures of $$source were not raised"; exit 1; }; \
	failed=0; \
	for case in found raised none; do \
	  python3 scripts/check_targets.py --build $(BUILD) --pending /dev/null $(TARGETS_TEST)/$$case \
	    > $(TARGETS_TEST)/$$case.txt; echo "$$?" > $(TARGETS_TEST)/$$case.status; \
	done; \
	grep -q '^PASS ir drop gcb_tile ' $(TARGETS_TEST)/found.txt || { echo "FAIL the tile's report as found"; failed=1; }; \
	grep -q '^FAIL ir drop gcb_tile .*: 1.400% ' $(TARGETS_TEST)/raised.txt && [ "$$(cat $(TARGETS_TEST)/raised.status)" != 0 ] \
	  || { echo "FAIL a drop over the tile's share"; failed=1; }; \
	grep -q '^FAIL ir drop gcb_tile .*: no figure' $(TARGETS_TEST)/none.txt && [ "$$(cat $(TARGETS_TEST)/none.status)" != 0 ] \
	  || { echo "FAIL a missing drop figure"; failed=1; }; \
	grep -h 'ir drop gcb_tile \[' $(TARGETS_TEST)/found.txt $(TARGETS_TEST)/raised.txt $(TARGETS_TEST)/none.txt; \
	[ $$failed -eq 0 ] && echo "check-targets-selftest: 3 cases behave as expected"
.PHONY: check-targets check-targets-selftest

# the instances and ports that the top's sign-off configuration names in its crossings, against its netlist, and
# a copy whose acknowledge crossing is gated by an instance that does not exist, which must fail
check-names:
	python3 scripts/check_names.py signoff/laredo_gcb.toml $(BUILD)/laredo_gcb/1_synth.v --top laredo_gcb

check-names-selftest:
	@mkdir -p $(BUILD)/check-names
	@sed 's/u_register_reset_sync\.second/u_missing_reset_sync.second/' signoff/laredo_gcb.toml > $(BUILD)/check-names/bad.toml
	@! cmp -s signoff/laredo_gcb.toml $(BUILD)/check-names/bad.toml || { echo "check-names-selftest: no crossing was changed"; exit 1; }
	@! python3 scripts/check_names.py $(BUILD)/check-names/bad.toml $(BUILD)/laredo_gcb/1_synth.v --top laredo_gcb \
	  || { echo "check-names-selftest: the missing instance passed"; exit 1; }
	@echo "check-names-selftest: the missing instance fails as expected"
.PHONY: check-names check-names-selftest

# flat timing of the chip, the top's netlist at FLAT_STAGE with the partitions' routed netlists and parasitics, one
# corner a session; before the top is routed its own parasitics are estimated from its placement, and such a run
# signs nothing off
FLAT_STAGE ?= 8_finish
FLAT_TOP_SPEF ?=
FLAT_DIR := $(BUILD)/flat
flat_step = BUILD=$(BUILD) FLAT_DIR=$(FLAT_DIR) FLAT_STAGE=$(FLAT_STAGE) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $1 \
  $(ROUTER) -log $(FLAT_DIR)/$(FLAT_STAGE)_$2.log flow/flat_timing.tcl

flat-timing:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/$(FLAT_STAGE)_report.txt
	@failed=0; \
	$(call flat_step,FLAT_STEP=estimate,estimate) > /dev/null || { tail -1 $(FLAT_DIR)/$(FLAT_STAGE)_estimate.log; failed=1; }; \
	for corner in slow fast; do \
	  $(call flat_step,CORNER=$$corner,$$corner) > /dev/null || { tail -1 $(FLAT_DIR)/$(FLAT_STAGE)_$$corner.log; failed=1; }; \
	done; \
	$(call flat_step,FLAT_STEP=compare,compare) > /dev/null || failed=1; \
	cat $(FLAT_DIR)/$(FLAT_STAGE)_report.txt; \
	[ $$failed -eq 0 ]
.PHONY: flat-timing

# Sign-off of the whole design from a clean checkout: every level through the flow to GDS on the routed partitions'
# views, the sign-off command on each level, then the project's own checks. The top's run follows the partitions'
# own, whose reports its check of the levels reads. Where the flow's extraction refused the
# top's layout, flat timing reads the sign-off command's extraction of it. Every step runs, and the target fails if
# any of them fails.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
# each level's figures go to runs/signoff.csv
SIGNOFF_FLAGS ?= --record
# checks that need no report of the sign-off command run beside it, those that read its reports after it
BESIDE_CHECKS := check-floorplan check-names mbist-mcp commit-carry scan-sim mbist-sim xcheck arrival
REPORT_CHECKS := check-targets flat-timing
own_check = $(MAKE) --no-print-directory $1 VIEW_STAGE=8_finish CHECK_REPORTS=$(SIGNOFF_DIR) \
  FLAT_TOP_SPEF=$$([ -f $(BUILD)/laredo_gcb/8_finish.spef ] || echo $(SIGNOFF_DIR)/laredo_gcb/parasitics/SS.spef) \
  > $(SIGNOFF_DIR)/$1.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$1.status

signoff:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/build.status $(SIGNOFF_DIR)/*.status
	-$(MAKE) VIEW_STAGE=8_finish finish-gcb_tile finish-gcb_finder || echo partitions >> $(SIGNOFF_DIR)/build.status
	-$(MAKE) VIEW_STAGE=8_finish finish-laredo_gcb || echo laredo_gcb >> $(SIGNOFF_DIR)/build.status
	@{ for check in $(BESIDE_CHECKS); do $(call own_check,$$check); done; } & \
	partitions=""; \
	for level in gcb_tile gcb_finder; do \
	  { $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$level -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_DIR)/$$level.status; } & \
	  partitions="$$partitions $$!"; \
	done; \
	wait $$partitions; \
	$(SIGNOFF) run signoff/laredo_gcb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/laredo_gcb -j $(SIGNOFF_TOP_JOBS) \
	  > $(SIGNOFF_DIR)/laredo_gcb.log 2>&1; echo $$? > $(SIGNOFF_DIR)/laredo_gcb.status; \
	for check in $(REPORT_CHECKS); do $(call own_check,$$check); done; \
	wait
	@failed=""; \
	[ ! -f $(SIGNOFF_DIR)/build.status ] || failed="build:$$(tr '\n' ' ' < $(SIGNOFF_DIR)/build.status)"; \
	for level in gcb_tile gcb_finder laredo_gcb; do \
	  tail -1 $(SIGNOFF_DIR)/$$level.log; \
	  [ "$$(cat $(SIGNOFF_DIR)/$$level.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for check in $(BESIDE_CHECKS) $(REPORT_CHECKS); do \
	  [ "$$(cat $(SIGNOFF_DIR)/$$check.status 2>/dev/null)" = 0 ] && echo "pass $$check" \
	    || { echo "FAIL $$check"; failed="$$failed $$check"; }; \
	done; \
	[ -z "$$failed" ] || { echo "signoff failed:$$failed"; exit 1; }
.PHONY: signoff

# continuous integration: the tile through placement with the flow's own checks, and the early sign-off run of
# every level, each into a folder of its own so that the runs may go side by side, the partitions on their placed
# layout and the top, which CI does not place, on its netlist with the partitions' views
CI_TARGETS ?= lint bench synth-gcb_tile equiv-gcb_tile counts ci-place-gcb_tile ci-early check-floorplan check-names \
  check-names-selftest mbist-mcp mbist-mcp-selftest commit-carry arrival-held
SIGNOFF = signoff
EARLY_DIR := $(BUILD)/signoff-early
early_input = $(if $(filter laredo_gcb,$1),$(BUILD)/$1/1_synth.v,$(BUILD)/$1/5_place.odb)
early_database = $(if $(filter laredo_gcb,$1),$(BUILD)/$1/1_synth.v,$(BUILD)/$1/5_place.def)

ci-place-gcb_tile: place-gcb_tile
ci-early: $(addprefix early-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval early-$(level): $(call early_input,$(level))))
early-laredo_gcb: $(foreach block,$(PARTITIONS),$(call handoff_views,$(block)))
$(addprefix early-,$(LEVELS)): early-%:
	@mkdir -p $(EARLY_DIR)
	$(SIGNOFF) run signoff/$*.toml --early $(call early_database,$*) --out $(EARLY_DIR)/$* > $(EARLY_DIR)/$*.log 2>&1 \
	  || { tail -30 $(EARLY_DIR)/$*.log; exit 1; }
	@tail -1 $(EARLY_DIR)/$*.log
.PHONY: ci-place-gcb_tile ci-early check-floorplan $(addprefix early-,$(LEVELS))

ci: $(CI_TARGETS)

FORCE:

# hand-off views of the top, which use the rules above
include mk/handoff.mk

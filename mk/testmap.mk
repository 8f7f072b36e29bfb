# map of the macros to memory-test groups, from the finished layouts and netlists of every level
MACRO_MAP := doc/macro_map.csv
MACRO_MAP_STAGE ?= 8_finish

macro-map:
	python3 scripts/macro_map.py --build $(BUILD) --stage $(MACRO_MAP_STAGE) --out $(MACRO_MAP)

# A fault planted in a macro must report that macro's index and flag, as the map gives them. A copy of the map has
# rows spoiled: macros 16 and 17 swap their indices, macro 30 names flag bit 29, and macro 2 names a bin table that
# does not exist. On it the RTL runs of macros 2, 16 and 30, and the netlist's run of macro 16, must fail exactly
# those checks.
MAP_SIM := $(BUILD)/laredo_gcb/macro_map
MAP_WRONG := $(MAP_SIM)/wrong.csv
MAP_SHORT := $(MAP_SIM)/short.csv
MAP_NETSIM := $(BUILD)/netsim-map
MAP_NETSIM_MACROS ?= 3,5,16,30,43

# the spoiled copies are written afresh by every run, from the map that it checks
define spoil_map
	@mkdir -p $(MAP_SIM)
	@awk -F, -v OFS=, '$$1 !~ /^[0-9]+$$/ { print; next } \
	  $$1 == 16 { $$1 = 17; print; next } $$1 == 17 { $$1 = 16; print; next } \
	  $$1 == 30 { $$8 = 29 } $$1 == 2 { gsub(/bin_table0/, "bin_table9") } { print }' $(MACRO_MAP) > $(MAP_WRONG)
	@grep -v '^43,' $(MACRO_MAP) > $(MAP_SHORT)
endef

# every macro in turn on the RTL
macro-map-sim:
	$(spoil_map)
	$(call sim_compile,gcb_macro_map_tb,$(MAP_SIM)/obj,bench,4) $(call rtl_of,laredo_gcb) $(models) \
	  tb/gcb_macro_map_tb.sv > $(MAP_SIM)/build.log 2>&1 || { tail -20 $(MAP_SIM)/build.log; exit 1; }
	@failed=0; \
	timeout 600 $(MAP_SIM)/obj/bench +map=$(MACRO_MAP) > $(MAP_SIM)/all.log 2>&1; status=$$?; \
	reported=$$(grep -c '^PASS macro [0-9]* index' $(MAP_SIM)/all.log); \
	grep '^FAIL' $(MAP_SIM)/all.log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH END 0 failed' $(MAP_SIM)/all.log && [ $$reported -eq 44 ]; then \
	  echo "pass RTL: $$reported of 44 macros report the map's index and flag alone"; \
	else echo "FAIL RTL: $$reported of 44 macros report the map's index, exit code $$status (see $(MAP_SIM)/all.log)"; \
	  failed=1; fi; \
	timeout 600 $(MAP_SIM)/obj/bench +map=$(MAP_WRONG) +macros=2,16,30 > $(MAP_SIM)/wrong.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^BENCH END 6 failed' $(MAP_SIM)/wrong.log \
	  && grep -q '^FAIL macro 2 fault' $(MAP_SIM)/wrong.log && grep -q '^FAIL macro 16 index' $(MAP_SIM)/wrong.log \
	  && grep -q '^FAIL macro 30 flags' $(MAP_SIM)/wrong.log; then \
	  echo "pass RTL, spoiled map: fails on macro 2's fault, 16's index and 30's flags alone"; \
	else echo "FAIL RTL, spoiled map: expected 6 failed checks, exit code $$status (see $(MAP_SIM)/wrong.log)"; \
	  failed=1; fi; \
	timeout 600 $(MAP_SIM)/obj/bench +map=$(MAP_SHORT) > $(MAP_SIM)/short.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL map .* lists 43 macros' $(MAP_SIM)/short.log; then \
	  echo "pass RTL, map without macro 43: refused"; \
	else echo "FAIL RTL, map without macro 43: exit code $$status (see $(MAP_SIM)/short.log)"; failed=1; fi; \
	[ $$failed -eq 0 ]

# one macro of each group on the assembled netlist
macro-map-netsim:
	$(spoil_map)
	@BUILD=$(BUILD) NETSIM=$(MAP_NETSIM) NETLIST_STAGE=$(NETLIST_STAGE) NETSIM_TIMEOUT=$(NETSIM_TIMEOUT) \
	  NETSIM_BENCH=tb/gcb_macro_map_tb.sv MACRO_MAP=$(MACRO_MAP) MACRO_MAP_MACROS=$(MAP_NETSIM_MACROS) \
	  MACRO_MAP_WRONG=$(MAP_WRONG) \
	  NETSIM_TWO_STATE='$(call sim_compile,gcb_macro_map_tb,$(MAP_NETSIM)/obj,netsim,$(NETSIM_THREADS)) -f $(MAP_NETSIM)/files.f' \
	  NETSIM_FOUR_STATE='$(call sim_four_state,$(MAP_NETSIM)/files.f,gcb_macro_map_tb,$(NETSIM_THREADS))' \
	  scripts/netsim.sh map

.PHONY: macro-map macro-map-sim macro-map-netsim

# The memory-test enable of each partition, mbist_en_q, is a multicycle path of two clocks. The bench runs two
# copies of the top, one whose partitions see every change of the enable a clock late, and fails on any difference.
MBIST_MCP = $(BUILD)/laredo_gcb/mbist_mcp

mbist-mcp:
	@mkdir -p $(MBIST_MCP)
	$(call sim_compile,gcb_mbist_mcp_tb,$(MBIST_MCP)/obj,bench,4) $(call rtl_of,laredo_gcb) $(models) \
	  $(filter-out tb/$(bench_top).sv,$(bench_files)) tb/gcb_mbist_mcp_tb.sv > $(MBIST_MCP)/build.log 2>&1 \
	  || { tail -20 $(MBIST_MCP)/build.log; exit 1; }
	@timeout 600 $(MBIST_MCP)/obj/bench +delay=1 +period_ns=$(first_period) > $(MBIST_MCP)/run.log 2>&1; \
	grep '^BENCH' $(MBIST_MCP)/run.log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(MBIST_MCP)/run.log \
	  && echo "pass mbist-mcp, enable seen a clock late" || { grep '^BENCH' $(MBIST_MCP)/run.log; echo "FAIL mbist-mcp"; exit 1; }
.PHONY: mbist-mcp

# a change seen two clocks late, as a multicycle path of three would allow, must fail the bench
mbist-mcp-selftest: mbist-mcp
	@timeout 600 $(MBIST_MCP)/obj/bench +delay=2 +period_ns=$(first_period) > $(MBIST_MCP)/selftest.log 2>&1; \
	grep -q 'BENCH FAIL' $(MBIST_MCP)/selftest.log && ! grep -q '^BENCH PASS' $(MBIST_MCP)/selftest.log \
	  && echo "mbist-mcp-selftest: the enable seen two clocks late fails as expected" \
	  || { echo "mbist-mcp-selftest: the enable seen two clocks late passed"; exit 1; }
.PHONY: mbist-mcp-selftest

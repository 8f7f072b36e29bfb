# The second bench of the top: the table of an event whose first hit follows the COMMIT write's acknowledge, and
# the carry of the 32-bit counters. Its runs are those of its entry in signoff/laredo_gcb.toml.
COMMIT_CARRY = $(BUILD)/laredo_gcb/commit_carry
COMMIT_CARRY_RUNS := commit carry

commit-carry:
	@mkdir -p $(COMMIT_CARRY)
	$(call sim_compile,gcb_commit_carry_tb,$(COMMIT_CARRY)/obj,bench,4) $(call rtl_of,laredo_gcb) $(models) \
	  tb/gcb_tb_model_pkg.sv tb/gcb_commit_carry_tb.sv > $(COMMIT_CARRY)/build.log 2>&1 \
	  || { tail -20 $(COMMIT_CARRY)/build.log; exit 1; }
	@failed=0; for run in $(COMMIT_CARRY_RUNS); do \
	  timeout 600 $(COMMIT_CARRY)/obj/bench +test=$$run +period_ns=$(first_period) > $(COMMIT_CARRY)/$$run.log 2>&1; \
	  if grep '^BENCH' $(COMMIT_CARRY)/$$run.log | tail -1 | grep -q '^BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(COMMIT_CARRY)/$$run.log; then \
	    echo "pass commit-carry $$run"; \
	  else \
	    grep -m 3 'BENCH FAIL' $(COMMIT_CARRY)/$$run.log | cut -c 1-200; echo "FAIL commit-carry $$run"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
.PHONY: commit-carry

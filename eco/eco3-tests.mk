# ECO 3 TESTS
# The old-ack cases run after link_errors and the rst_ctl_n phases after
# protocol, in the patched bench.
ECO3_RUNS         := link_errors,stale_ack protocol,ctl_phases
ECO3_STALE_ERRORS := 'seq 0 not sent again within 200 ns of the host' 'replay timer resent from seq [0-9]+, not seq 0'
ECO3_CTL_ERRORS   := 'AXI outputs changed at a rst_ctl_n fall' 'AXI output changed [0-9.]+ ns after a clk_ctl edge'

.PHONY: eco3-bench-release eco3-bench-grade eco3-mutants

# NEW RUNS ON RELEASE 1.4 AND ON THE PATCH
# $(1) is a patched copy of the sources and $(2) a work folder. Release 1.4's
# RTL is that copy with ECO 3's RTL patch taken back out. Each run must pass
# on the patched RTL and fail on release 1.4's with every error named above
# for it, in both simulators.
define eco3_release_runs
	@rm -rf $(2)/release $(2)/patched
	@mkdir -p $(2)/release $(2)/patched
	@cp -r $(1) $(2)/patched/src
	@cp -r $(1) $(2)/release/src
	@patch -R -s -d $(2)/release/src -p1 < eco/eco3-rtl.patch
	@status=0; \
	for tool in verilator simulator; do \
	  for rtl in patched release; do \
	    dir=$(2)/$$rtl; \
	    (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $(ECO3_RUNS)) > $$dir/$$tool.txt 2>&1; \
	    for run in $(ECO3_RUNS); do \
	      log=$$dir/tb/logs/$$tool-test=$$run.log; \
	      case $$run in \
	        *stale_ack) set -- $(ECO3_STALE_ERRORS) ;; \
	        *) set -- $(ECO3_CTL_ERRORS) ;; \
	      esac; \
	      echo "$$rtl RTL: $$(grep " test=$$run " $$dir/$$tool.txt), $$(grep -c '^ERROR' $$log 2>/dev/null) errors"; \
	      if [ $$rtl = patched ]; then \
	        if ! grep -qE "^$$tool +test=$$run +pass" $$dir/$$tool.txt; then \
	          cat $$dir/$$tool.txt; grep '^ERROR' $$log 2>/dev/null | head -20; \
	          echo "FAIL  the patched RTL fails test=$$run"; status=1; \
	        fi; \
	      else \
	        if ! grep -q '^BENCH FAIL' $$log 2>/dev/null; then \
	          cat $$dir/$$tool.txt; echo "FAIL  the RTL without ECO 3 is not caught by test=$$run"; status=1; \
	        fi; \
	        for error in "$$@"; do \
	          hits=$$(grep -cE "^ERROR.*$$error" $$log 2>/dev/null); \
	          if [ "$$hits" -gt 0 ]; then \
	            echo "  $$hits errors such as:"; grep -E "^ERROR.*$$error" $$log | head -2 | sed 's/^/    /'; \
	          else \
	            echo "FAIL  no error matching '$$error' in test=$$run"; status=1; \
	          fi; \
	        done; \
	      fi; \
	    done; \
	  done; \
	done; exit $$status
endef

eco3-bench-release: $(ECO3)/design.json
	$(call eco3_release_runs,$(ECO3_SRC),$(ECO3))

# THE SAME RUNS AT THE 1.6 GHz GRADE'S CLOCKS
# grade/nbr_1g6.mk, read after this file, makes the grade's copy.
eco3-bench-grade: build/g16/design.json
	$(call eco3_release_runs,$(G16_SRC),$(G16_BENCH)-eco3)

# MUTANTS OF THE MEND
# Each patch undoes one half of ECO 3's RTL patch on the patched copy, and
# its run must fail with the error named here.
ECO3_MUTANTS                := eco3_stale_ack_bad eco3_ready_gate_bad
eco3_stale_ack_bad_run      := link_errors,stale_ack
eco3_stale_ack_bad_error    := seq 0 not sent again within 200 ns|replay timer resent from seq [0-9]+, not seq 0
eco3_ready_gate_bad_run     := protocol,ctl_phases
eco3_ready_gate_bad_error   := AXI readies [01]+ after clk_ctl edge E2

eco3-mutants: $(ECO3)/design.json
	@status=0; \
	tool=$(MUTANT_TOOL); \
	for entry in $(foreach mutant,$(ECO3_MUTANTS),'$(mutant)|$($(mutant)_run)|$($(mutant)_error)'); do \
	  mutant=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; error=$${rest#*|}; \
	  dir=$(ECO3)/mutants/$$mutant; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO3_SRC) $$dir/src || exit 1; \
	  patch -s -d $$dir/src -p1 < tests/cases/$$mutant.patch || exit 1; \
	  (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $$run) > $$dir/run.txt 2>&1; \
	  log=$$dir/tb/logs/$$tool-test=$$run.log; \
	  hits=$$(grep -cE "^ERROR.*($$error)" $$log 2>/dev/null); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null && [ "$$hits" -gt 0 ]; then \
	    echo "$$mutant caught by $$hits errors ($$tool, test=$$run), such as:"; \
	    grep -E "^ERROR.*($$error)" $$log | head -2; \
	  else \
	    cat $$dir/run.txt; echo "FAIL  $$mutant not caught"; status=1; \
	  fi; \
	done; exit $$status

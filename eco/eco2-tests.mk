# ECO 2 TESTS
# The link-lost checks run in the resets_ctl run of the patched bench, after
# that test's own program.
ECO2_RUN       := resets_ctl,link_lost
ECO2_RUN_LOG    = tb/logs/$$tool-test=$(ECO2_RUN).log
ECO2_MUTANTS   := eco2_link_lost_set_bad eco2_link_lost_clear_bad eco2_link_lost_clear_any_read_bad \
                  eco2_link_lost_priority_bad eco2_link_lost_read_after_clear_bad eco2_link_lost_reset_bad
MUTANT_TOOL    ?= simulator

.PHONY: eco2-bench-release eco2-mutants eco2-bench-netlist

# NEW RUN ON RELEASE 1.3 AND ON THE PATCH
# Release 1.3's RTL is the copy with the ECO's RTL patch taken back out. The
# run must pass on the patched RTL and fail on release 1.3's with bit 1 of
# LINK_STATUS.
eco2-bench-release: $(ECO2)/design.json
	@rm -rf $(ECO2)/release $(ECO2)/patched
	@mkdir -p $(ECO2)/release $(ECO2)/patched
	@cp -r $(ECO2_SRC) $(ECO2)/patched/src
	@cp -r $(ECO2_SRC) $(ECO2)/release/src
	@patch -R -s -d $(ECO2)/release/src -p1 < eco/eco2-rtl.patch
	@status=0; \
	for tool in verilator simulator; do \
	  for rtl in patched release; do \
	    dir=$(ECO2)/$$rtl; \
	    (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $(ECO2_RUN)) > $$dir/$$tool.txt 2>&1; \
	    passed=$$?; \
	    misses=$$(grep -c '^ERROR.*LINK_STATUS' $$dir/$(ECO2_RUN_LOG) 2>/dev/null); \
	    echo "$$rtl RTL: $$(grep 'link_lost' $$dir/$$tool.txt | head -1), $$misses LINK_STATUS errors"; \
	    if [ $$rtl = patched ] && [ $$passed -ne 0 ]; then \
	      cat $$dir/$$tool.txt; grep '^ERROR' $$dir/$(ECO2_RUN_LOG) | head -20; \
	      echo "FAIL  the patched RTL fails the new run"; status=1; \
	    elif [ $$rtl = release ] && { [ $$passed -eq 0 ] || [ $$misses -eq 0 ]; }; then \
	      cat $$dir/$$tool.txt; echo "FAIL  release 1.3 is not caught by LINK_STATUS reads"; status=1; \
	    elif [ $$rtl = release ]; then \
	      grep '^ERROR.*LINK_STATUS' $$dir/$(ECO2_RUN_LOG) | head -6; \
	    fi; \
	  done; \
	done; exit $$status

# MUTANTS OF THE LINK-LOST BIT
# Each patch breaks one term of the new logic, and the new run must fail on it
# with a LINK_STATUS error.
eco2-mutants: $(ECO2)/design.json
	@status=0; \
	tool=$(MUTANT_TOOL); \
	for mutant in $(ECO2_MUTANTS); do \
	  dir=$(ECO2)/mutants/$$mutant; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO2_SRC) $$dir/src || exit 1; \
	  patch -s -d $$dir/src -p1 < tests/cases/$$mutant.patch || exit 1; \
	  (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $(ECO2_RUN)) > $$dir/run.txt 2>&1; \
	  log=$$dir/$(ECO2_RUN_LOG); \
	  misses=$$(grep -c '^ERROR.*LINK_STATUS' $$log 2>/dev/null); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null && [ $$misses -gt 0 ]; then \
	    echo "$$mutant caught by $$misses LINK_STATUS errors:"; \
	    grep '^ERROR.*LINK_STATUS' $$log | head -3; \
	  else \
	    cat $$dir/run.txt; echo "FAIL  $$mutant not caught"; status=1; \
	  fi; \
	done; exit $$status

# NEW RUN ON A NETLIST
# The kit's cell models come in the regular threshold only. The low and
# super-low threshold cells get renamed copies, and the user primitives that
# every file repeats are kept once. Empty modules stand for the tap and fill
# cells of a layout netlist. Bench files come first so that the cell
# files' timescale reaches no bench module.
NETLIST       ?= $(ECO2)/synth.v
ECO2_GATES    := $(ECO2)/netlist
ECO2_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(ECO2_GATES)/cells/primitives.v: | $(ECO2)
	rm -rf $(ECO2_GATES)/cells && mkdir -p $(ECO2_GATES)/cells
	for path in $(ECO2_CELLS)/asap7sc7p5t_*.v $(ECO2_CELLS)/empty.v; do \
	  name=$(ECO2_GATES)/cells/$$(basename $$path .v); \
	  awk '/^primitive /{skip = 1} !skip {print} /^endprimitive/{skip = 0}' $$path > $${name}_R.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $${name}_R.v > $${name}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $${name}_R.v > $${name}_SL.v; \
	done
	awk '/^primitive /{name = $$2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; body = 1} \
	  body && keep {print} /^endprimitive/{body = 0}' $(ECO2_CELLS)/asap7sc7p5t_*.v > $@.tmp
	mv $@.tmp $@

eco2-bench-netlist: $(ECO2)/design.json $(ECO2_GATES)/cells/primitives.v
	@test -f $(NETLIST) || { echo "FAIL  no netlist $(NETLIST)"; exit 1; }
	@name=$(ECO2_GATES)/$$(basename $(NETLIST) .v); \
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["bench"]["files"] + sys.argv[2:]))' \
	  $(ECO2)/design.json $(NETLIST) $(ECO2_SRC)/tb/models/fakeram_256x128.sv $(ECO2_GATES)/cells/*.v > $$name.f; \
	timeout 1800 tools/sim.sh $$name $$name.f nbr_tb +test=$(ECO2_RUN) +period_ns=0.714 > $$name.log 2>&1; \
	grep '^ERROR' $$name.log | head -20; \
	grep 'LINK_STATUS model\|F[123] (' $$name.log; \
	if [ "$$(grep -v '^- ' $$name.log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ]; then \
	  echo "pass  test=$(ECO2_RUN) on $(NETLIST)"; \
	else \
	  tail -5 $$name.log; echo "FAIL  test=$(ECO2_RUN) on $(NETLIST)"; exit 1; \
	fi

# THE GRADE'S BENCH
# The bench of the copy runs at the copy's own clk_core period and time
# scale (design.json), never at the 1.4 GHz grade's 0.714 ns.
G16_BENCH     := build/g16-bench
G16_DESIGN_KEY = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(G16)/design.json)
G16_PERIOD_NS  = $(call G16_DESIGN_KEY,design["clocks"][0]["period_ns"])
G16_TIMESCALE  = $(call G16_DESIGN_KEY,design["bench"]["timescale"])

.PHONY: g16-bench g16-bench-faults g16-bench-eco-cases g16-eco1-crossing g16-eco1-hold-mutants \
        g16-eco2-bench-release g16-eco2-mutants g16-eco2-bench-netlist

g16-bench: $(G16)/design.json
	cd $(G16_SRC) && NBR_TB_BUILD=$(CURDIR)/$(G16_BENCH)/tb tests/run_bench.sh $(BENCH_TOOL)

# FAULTS OF THE GRADE'S CHECKS
# Each patch breaks one check that the grade's bench patch changed or added,
# on top of the grade's copy. Every fault must fail its run with the error
# named here, in each simulator. A fault that is not caught stays in the
# list and fails the target.
G16_FAULTS       := g16_precision_1ps_bad g16_core_period_bad g16_read_table_early_bad g16_read_table_late_bad \
                    g16_stray_read_early_bad g16_pin_phase_bad g16_clear_sample_f2_bad \
                    g16_aligned_near_repeat_bad g16_aimed_read_late_bad
G16_FAULT_TOOLS  ?= simulator verilator

g16_precision_1ps_bad_run        := resets_ctl,link_lost
g16_precision_1ps_bad_error      := clk_core period 62[46].00 ps, intended 625.00 ps
g16_core_period_bad_run          := ack
g16_core_period_bad_error        := clk_core period 625.10 ps, intended 625.00 ps
g16_read_table_early_bad_run     := resets_link
g16_read_table_early_bad_error   := _ERRORS read [0-9]+ at [FR][0-9]+ \(
g16_read_table_late_bad_run      := resets_link
g16_read_table_late_bad_error    := _ERRORS read [0-9]+ at [FR][0-9]+ \(
g16_stray_read_early_bad_run     := resets_link
g16_stray_read_early_bad_error   := FRAMING_ERRORS read 0 at R14 \(
g16_pin_phase_bad_run            := resets_link
g16_pin_phase_bad_error          := has an edge within 0.2 ns of a clk_ctl edge
g16_clear_sample_f2_bad_run      := resets_link
g16_clear_sample_f2_bad_error    := no placement against clk_hrx for a rst_
g16_aligned_near_repeat_bad_run  := resets_link
g16_aligned_near_repeat_bad_error := TIMING write answered .* after rst_.* and .* after rst_core_n
g16_aimed_read_late_bad_run      := resets_ctl,link_lost
g16_aimed_read_late_bad_error    := read with its address at F[123] of a rst_.* drop reads

g16-bench-faults: $(G16)/design.json
	@status=0; caught=0; total=0; \
	for entry in $(foreach fault,$(G16_FAULTS),'$(fault)|$($(fault)_run)|$($(fault)_error)'); do \
	  fault=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; error=$${rest#*|}; \
	  dir=$(G16_BENCH)-faults/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(G16_SRC) $$dir/src || exit 1; \
	  patch -s -d $$dir/src -p1 < tests/cases/$$fault.patch || { echo "FAIL  $$fault does not apply"; exit 1; }; \
	  for tool in $(G16_FAULT_TOOLS); do \
	    total=$$((total + 1)); \
	    (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $$run) > $$dir/$$tool.txt 2>&1; \
	    log=$$dir/tb/logs/$$tool-test=$$run.log; \
	    hits=$$(grep -cE "^ERROR.*$$error" $$log 2>/dev/null); \
	    if grep -q '^BENCH FAIL' $$log 2>/dev/null && [ "$$hits" -gt 0 ]; then \
	      caught=$$((caught + 1)); \
	      echo "caught  $$fault ($$tool, test=$$run), $$hits errors such as:"; \
	      grep -E "^ERROR.*$$error" $$log | head -2; \
	    else \
	      cat $$dir/$$tool.txt; grep '^ERROR' $$log 2>/dev/null | head -5; \
	      echo "MISS  $$fault not caught by the $$tool (test=$$run)"; status=1; \
	    fi; \
	  done; \
	done; \
	echo "$$caught of $$total fault runs caught"; exit $$status

# ECO 1 AND ECO 2 CASES AT THE GRADE'S CLOCKS
# The ECOs' own bench cases, on the grade's copy. A release RTL is the copy
# with that ECO's RTL patch taken back out.
G16_ECO1 := $(G16_BENCH)-eco1
G16_ECO2 := $(G16_BENCH)-eco2

g16-bench-eco-cases: g16-eco1-crossing g16-eco1-hold-mutants g16-eco2-bench-release g16-eco2-mutants

g16-eco1-crossing: $(G16)/design.json
	@rm -rf $(G16_ECO1)/crossing
	@for rtl in patched release; do \
	  mkdir -p $(G16_ECO1)/crossing/$$rtl && cp -r $(G16_SRC) $(G16_ECO1)/crossing/$$rtl/src || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append(sys.argv[2]); json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	    $(G16_ECO1)/crossing/$$rtl/src/design.json tb/nbr_tb_crossing_skew.sv || exit 1; \
	done
	@patch -R -s -d $(G16_ECO1)/crossing/release/src -p1 < eco/rtl.patch
	@status=0; \
	for tool in verilator simulator; do \
	  for rtl in patched release; do \
	    dir=$(G16_ECO1)/crossing/$$rtl; \
	    (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool resets_link) > $$dir/$$tool.txt 2>&1; \
	    passed=$$?; \
	    log=$$dir/tb/logs/$$tool-test=resets_link.log; \
	    mixed=$$(cat $$log 2>/dev/null | grep -c 'crossing skew: mixed sample'); \
	    never=$$(cat $$log 2>/dev/null | grep -c 'neither the count before'); \
	    echo "$$rtl RTL: $$(grep 'resets_link' $$dir/$$tool.txt | head -1)"; \
	    echo "  $$mixed mixed samples, $$never reads of a value the counter never held"; \
	    if ! grep -q 'reach clk_ctl up to' $$log 2>/dev/null || [ $$mixed -eq 0 ]; then \
	      cat $$dir/$$tool.txt; echo "FAIL  no skewed crossing in this run"; status=1; \
	    elif [ $$rtl = patched ] && [ $$passed -ne 0 ]; then \
	      grep '^ERROR' $$log | head -20; echo "FAIL  the grade's RTL fails under skew"; status=1; \
	    elif [ $$rtl = release ] && [ $$never -eq 0 ]; then \
	      grep '^ERROR' $$log | head -20; echo "FAIL  the RTL without ECO 1 returned no value that the counter never held"; \
	      status=1; \
	    elif [ $$rtl = release ]; then \
	      grep 'neither the count before' $$log | head -5; \
	    fi; \
	  done; \
	done; exit $$status

g16-eco1-hold-mutants: $(G16)/design.json
	@status=0; \
	for mutant in $(HOLD_MUTANTS); do \
	  dir=$(G16_ECO1)/mutants/$$mutant; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(G16_SRC) $$dir/src || exit 1; \
	  patch -s -d $$dir/src -p1 < tests/cases/$$mutant.patch || exit 1; \
	  (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh verilator resets_link) > $$dir/run.txt 2>&1; \
	  log=$$dir/tb/logs/verilator-test=resets_link.log; \
	  reads=$$(cat $$log 2>/dev/null | grep -c '^ERROR.* read [0-9]* at [FR][0-9]'); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null && [ $$reads -gt 0 ]; then \
	    echo "$$mutant caught by $$reads counter reads:"; \
	    grep '^ERROR.* read [0-9]* at [FR][0-9]' $$log | head -4; \
	  else \
	    cat $$dir/run.txt; echo "FAIL  $$mutant not caught"; status=1; \
	  fi; \
	done; exit $$status

g16-eco2-bench-release: $(G16)/design.json
	@rm -rf $(G16_ECO2)/release $(G16_ECO2)/patched
	@mkdir -p $(G16_ECO2)/release $(G16_ECO2)/patched
	@cp -r $(G16_SRC) $(G16_ECO2)/patched/src
	@cp -r $(G16_SRC) $(G16_ECO2)/release/src
	@patch -R -s -d $(G16_ECO2)/release/src -p1 < eco/eco2-rtl.patch
	@status=0; \
	for tool in verilator simulator; do \
	  for rtl in patched release; do \
	    dir=$(G16_ECO2)/$$rtl; \
	    (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $(ECO2_RUN)) > $$dir/$$tool.txt 2>&1; \
	    passed=$$?; \
	    misses=$$(grep -c '^ERROR.*LINK_STATUS' $$dir/$(ECO2_RUN_LOG) 2>/dev/null); \
	    echo "$$rtl RTL: $$(grep 'link_lost' $$dir/$$tool.txt | head -1), $$misses LINK_STATUS errors"; \
	    if [ $$rtl = patched ] && [ $$passed -ne 0 ]; then \
	      cat $$dir/$$tool.txt; grep '^ERROR' $$dir/$(ECO2_RUN_LOG) | head -20; \
	      echo "FAIL  the grade's RTL fails the new run"; status=1; \
	    elif [ $$rtl = release ] && { [ $$passed -eq 0 ] || [ $$misses -eq 0 ]; }; then \
	      cat $$dir/$$tool.txt; echo "FAIL  the RTL without ECO 2 is not caught by LINK_STATUS reads"; status=1; \
	    elif [ $$rtl = release ]; then \
	      grep '^ERROR.*LINK_STATUS' $$dir/$(ECO2_RUN_LOG) | head -4; \
	    fi; \
	  done; \
	done; exit $$status

g16-eco2-mutants: $(G16)/design.json
	@status=0; \
	tool=$(MUTANT_TOOL); \
	for mutant in $(ECO2_MUTANTS); do \
	  dir=$(G16_ECO2)/mutants/$$mutant; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(G16_SRC) $$dir/src || exit 1; \
	  patch -s -d $$dir/src -p1 < tests/cases/$$mutant.patch || exit 1; \
	  (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh $$tool $(ECO2_RUN)) > $$dir/run.txt 2>&1; \
	  log=$$dir/$(ECO2_RUN_LOG); \
	  misses=$$(grep -c '^ERROR.*LINK_STATUS' $$log 2>/dev/null); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null && [ $$misses -gt 0 ]; then \
	    echo "$$mutant caught by $$misses LINK_STATUS errors:"; \
	    grep '^ERROR.*LINK_STATUS' $$log | head -2; \
	  else \
	    cat $$dir/run.txt; echo "FAIL  $$mutant not caught"; status=1; \
	  fi; \
	done; exit $$status

# NEW RUN OF ECO 2 ON THE GRADE'S NETLIST
# As make eco2-bench-netlist, at the grade's period and time scale.
G16_NETLIST ?= $(G16)/synth.v
G16_GATES   := $(G16_BENCH)-netlist

# The kit's cells are prepared by ECO 2's own rule, in this folder.
g16-eco2-bench-netlist: $(G16)/design.json
	@test -f $(G16_NETLIST) || { echo "FAIL  no netlist $(G16_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory ECO2_GATES=$(G16_GATES) $(G16_GATES)/cells/primitives.v
	@name=$(G16_GATES)/$$(basename $(G16_NETLIST) .v); \
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["bench"]["files"] + sys.argv[2:]))' \
	  $(G16)/design.json $(G16_NETLIST) $(G16_SRC)/tb/models/fakeram_256x128.sv $(G16_GATES)/cells/*.v > $$name.f; \
	NBR_TB_TIMESCALE=$(G16_TIMESCALE) timeout 1800 tools/sim.sh $$name $$name.f nbr_tb +test=$(ECO2_RUN) \
	  +period_ns=$(G16_PERIOD_NS) > $$name.log 2>&1; \
	grep '^ERROR' $$name.log | head -20; \
	grep 'LINK_STATUS model\|period .* edges' $$name.log; \
	if [ "$$(grep -v '^- ' $$name.log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ]; then \
	  echo "pass  test=$(ECO2_RUN) on $(G16_NETLIST)"; \
	else \
	  tail -5 $$name.log; echo "FAIL  test=$(ECO2_RUN) on $(G16_NETLIST)"; exit 1; \
	fi

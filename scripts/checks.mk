# PROJECT CHECKS
CHECKS        = $(BUILD)/checks
CHECK_CORNERS = ss tt ff
CHECK_MODES   = func shift

CLOCK_TREE_DB ?= $(BUILD)/final.odb
HOLD_DB       ?= $(BUILD)/final.odb
VT_DESIGN     ?= $(BUILD)/final.def
SCAN_DEF      ?= $(BUILD)/final.def
SCAN_CHAINS   ?= $(BUILD)/reports/scan_chains.txt
HOLD_ROUNDS   ?= $(foreach stage,cts route eco eco_shift,$(BUILD)/$(stage).def)

OWN_CHECKS = check-clock-tree check-hold hold-classes check-vt check-scan check-reset-x clock-pairs \
             check-reset-windows

.PHONY: own-checks $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) hold-class-sessions reset-window-sessions \
        clock-pair-sessions check-scan-watch-bad

$(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) hold-class-sessions reset-window-sessions clock-pair-sessions \
  check-scan-watch-bad: THREADS = 4

need = @for file in $(1); do test -f $$file || { echo "FAIL  missing $$file"; exit 1; }; done

# One extraction of a routed database serves every session that reads it.
spef = $(CHECKS)/$(notdir $(basename $(1))).spef
fresh_spef = @mkdir -p $(CHECKS); test $(call spef,$(1)) -nt $(1) || rm -f $(call spef,$(1))

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# CLOCK PAIRS
# A report for the integration notes: the slack between clk_core and clk_ctl
# both ways, which bounds their offset at the pins, and the slack of the
# nand-to-core bound. A figure that cannot be read fails it. Given a document
# that states the offset (CLOCK_PAIR_WINDOW), the slacks are also held to it.
CLOCK_PAIRS       = $(CHECKS)/clock_pairs
CLOCK_PAIR_WINDOW ?=
CLOCK_PAIR_JUDGE   = python3 scripts/clock_pair_window.py --constraints $(FUNC_SDC)

clock-pair-sessions:
	$(call need,$(CLOCK_TREE_DB))
	$(call fresh_spef,$(CLOCK_TREE_DB))
	@rm -rf $(CLOCK_PAIRS) && mkdir -p $(CLOCK_PAIRS); status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CLOCK_TREE_DB) CHECK_SPEF=$(call spef,$(CLOCK_TREE_DB)) \
	  CHECK_REPORT=$(CLOCK_PAIRS)/$$corner.txt \
	    $(RUN_ROUTER) scripts/clock_pair_slack.tcl > $(CLOCK_PAIRS)/$$corner.log 2>&1 || status=1; \
	  if [ -f $(CLOCK_PAIRS)/$$corner.txt ] && ! grep -q "no path" $(CLOCK_PAIRS)/$$corner.txt; then \
	    cat $(CLOCK_PAIRS)/$$corner.txt; \
	  else tail -5 $(CLOCK_PAIRS)/$$corner.log; echo "FAIL  clock pair slack not read at $$corner"; status=1; fi; \
	done; exit $$status

clock-pairs: clock-pair-sessions $(if $(CLOCK_PAIR_WINDOW),clock-pairs-bad)
	$(if $(CLOCK_PAIR_WINDOW),@$(CLOCK_PAIR_JUDGE) --window $(CLOCK_PAIR_WINDOW) $(CLOCK_PAIRS))

# An offset longer than a clk_core period must fail every row.
clock-pairs-bad: clock-pair-sessions
	@$(CLOCK_PAIR_JUDGE) --window tests/cases/clock_pair_window_bad.rst $(CLOCK_PAIRS) \
	  > $(CHECKS)/clock_pairs_bad.log 2>&1; status=$$?; cat $(CHECKS)/clock_pairs_bad.log; \
	rows=$$(( $$(echo $(CHECK_CORNERS) | wc -w) * 4 )); \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL  [A-Z][A-Z] clk_' $(CHECKS)/clock_pairs_bad.log) -eq $$rows ] \
	  && ! grep -q '^PASS' $(CHECKS)/clock_pairs_bad.log; then \
	  echo "impossible window caught on all $$rows rows, as it must be"; \
	else echo "FAIL  the impossible clock pair window was not caught (exit $$status)"; exit 1; fi

# CLOCK TREES
check-clock-tree: check-clock-tree-bad
	$(call need,$(CLOCK_TREE_DB))
	$(call fresh_spef,$(CLOCK_TREE_DB))
	@rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree; status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CLOCK_TREE_DB) CHECK_SPEF=$(call spef,$(CLOCK_TREE_DB)) \
	  CHECK_REPORT=$(CHECKS)/clock_tree/$$corner.txt \
	    $(TIMED) $(RUN_ROUTER) scripts/clock_tree.tcl > $(CHECKS)/clock_tree/$$corner.log 2>&1 || status=1; \
	  if [ -f $(CHECKS)/clock_tree/$$corner.txt ]; then cat $(CHECKS)/clock_tree/$$corner.txt; \
	  else tail -5 $(CHECKS)/clock_tree/$$corner.log; echo "FAIL  no clock tree report at $$corner"; status=1; fi; \
	  tail -1 $(CHECKS)/clock_tree/$$corner.log; echo; \
	done; exit $$status

# Limits that no tree meets must fail every row.
check-clock-tree-bad:
	$(call need,$(CLOCK_TREE_DB))
	$(call fresh_spef,$(CLOCK_TREE_DB))
	@rm -rf $(CHECKS)/clock_tree_bad && mkdir -p $(CHECKS)/clock_tree_bad; \
	CHECK_LIMITS=tests/cases/clock_tree_tight.tcl CHECK_CORNER=tt CHECK_DB=$(CLOCK_TREE_DB) \
	CHECK_SPEF=$(call spef,$(CLOCK_TREE_DB)) CHECK_REPORT=$(CHECKS)/clock_tree_bad/tt.txt \
	  $(RUN_ROUTER) scripts/clock_tree.tcl > $(CHECKS)/clock_tree_bad/tt.log 2>&1; status=$$?; \
	report=$(CHECKS)/clock_tree_bad/tt.txt; \
	if [ $$status -ne 0 ] && [ -f $$report ] && [ $$(grep -c '^FAIL' $$report) -ge 12 ] && ! grep -q '^PASS' $$report; then \
	  echo "bad clock tree limits: $$(grep -c '^FAIL' $$report) rows failed, as they must"; \
	else echo "FAIL  the tight clock tree limits were not caught (exit $$status)"; exit 1; fi

# HOLD-FIX ACCOUNT
check-hold: check-hold-bad
	$(call need,$(HOLD_DB))
	$(call fresh_spef,$(HOLD_DB))
	@rm -rf $(CHECKS)/hold && mkdir -p $(CHECKS)/hold; status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(HOLD_DB) CHECK_SPEF=$(call spef,$(HOLD_DB)) \
	  CHECK_REPORT=$(CHECKS)/hold/$$corner-$$mode.txt \
	    $(TIMED) $(RUN_ROUTER) scripts/hold_account.tcl > $(CHECKS)/hold/$$corner-$$mode.log 2>&1 || status=1; \
	  grep '^FAIL' $(CHECKS)/hold/$$corner-$$mode.log; \
	  test -f $(CHECKS)/hold/$$corner-$$mode.txt || { tail -5 $(CHECKS)/hold/$$corner-$$mode.log; echo "FAIL  no hold report at $$corner in $$mode"; status=1; }; \
	done; done; \
	{ echo "Hold-fix account of $(HOLD_DB): hold repair cells by name (hold<N>) and every HB delay cell"; \
	  printf '%-4s %-6s %7s %10s %10s %6s %9s %10s %9s\n' corner mode cells "area um2" "cell um2" "share%" "WNS ps" "TNS ps" unclocked; \
	  for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do cat $(CHECKS)/hold/$$corner-$$mode.txt 2>/dev/null; done; done; \
	} > $(CHECKS)/hold/account.txt; \
	cat $(CHECKS)/hold/account.txt; exit $$status

check-hold-bad:
	$(call need,$(HOLD_DB))
	$(call fresh_spef,$(HOLD_DB))
	@rm -rf $(CHECKS)/hold_bad && mkdir -p $(CHECKS)/hold_bad; \
	CHECK_LIMITS=tests/cases/hold_account_tight.tcl CHECK_MODE=func CHECK_CORNER=tt CHECK_DB=$(HOLD_DB) \
	CHECK_SPEF=$(call spef,$(HOLD_DB)) CHECK_REPORT=$(CHECKS)/hold_bad/tt-func.txt \
	  $(RUN_ROUTER) scripts/hold_account.tcl > $(CHECKS)/hold_bad/tt-func.log 2>&1; status=$$?; \
	log=$(CHECKS)/hold_bad/tt-func.log; grep '^FAIL' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  hold and delay cells' $$log && grep -q '^FAIL  hold WNS' $$log; then \
	  echo "bad hold limits: share and slack rows failed, as they must"; \
	else echo "FAIL  the tight hold limits were not caught (exit $$status)"; exit 1; fi

# HOLD CELLS BY PATH CLASS, ROUND AND CORNER
# The shift session of a corner reads that corner's func classes, so func
# runs first. The table reads the account rows of check-hold, which own-checks
# runs first, and is written even when the account fails its limits.
HOLD_CLASSES = $(CHECKS)/hold_classes
HOLD_ROWS    = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/hold/$(corner)-$(mode).txt))
HOLD_TABLE   = python3 scripts/hold_table.py --account $(CHECKS)/hold --rounds $(HOLD_ROUNDS) --database $(HOLD_DB)

hold-class-sessions:
	$(call need,$(HOLD_DB))
	$(call fresh_spef,$(HOLD_DB))
	@rm -rf $(HOLD_CLASSES) && mkdir -p $(HOLD_CLASSES); status=0; \
	for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(HOLD_DB) CHECK_SPEF=$(call spef,$(HOLD_DB)) \
	  CHECK_FUNC_CLASSES=$(HOLD_CLASSES)/$$corner-func.txt CHECK_REPORT=$(HOLD_CLASSES)/$$corner-$$mode.txt \
	    $(TIMED) $(RUN_ROUTER) scripts/hold_classes.tcl > $(HOLD_CLASSES)/$$corner-$$mode.log 2>&1 || status=1; \
	  grep -E '^(FAIL|[A-Z][A-Z] (func|shift):)' $(HOLD_CLASSES)/$$corner-$$mode.log; \
	  test -f $(HOLD_CLASSES)/$$corner-$$mode.txt || { tail -5 $(HOLD_CLASSES)/$$corner-$$mode.log; echo "FAIL  no hold classes at $$corner in $$mode"; status=1; }; \
	done; done; exit $$status

hold-classes: hold-classes-bad
	$(call need,$(HOLD_ROUNDS) $(HOLD_ROWS))
	$(HOLD_TABLE) --classes $(HOLD_CLASSES) --output $(CHECKS)/hold/classes.rst

# A class file cut off in mid-line must stop the table.
hold-classes-bad: hold-class-sessions
	@rm -rf $(CHECKS)/hold_classes_bad && cp -r $(HOLD_CLASSES) $(CHECKS)/hold_classes_bad; \
	cp tests/cases/hold_classes_cut.txt $(CHECKS)/hold_classes_bad/tt-shift.txt; \
	$(HOLD_TABLE) --classes $(CHECKS)/hold_classes_bad > $(CHECKS)/hold_classes_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/hold_classes_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  .*tt-shift.txt: line [0-9]* cannot be parsed' $(CHECKS)/hold_classes_bad.log; then \
	  echo "cut class file caught, as it must be"; \
	else echo "FAIL  the cut class file was not caught (exit $$status)"; exit 1; fi

# THRESHOLD SHARE
check-vt: check-vt-bad
	$(call need,$(VT_DESIGN))
	python3 scripts/vt_share.py $(VT_DESIGN)

check-vt-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/vt_share.py tests/cases/vt_share_bad.def > $(CHECKS)/vt_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/vt_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  SLVT share' $(CHECKS)/vt_bad.log; then echo "bad threshold mix caught, as it must be"; \
	else echo "FAIL  the bad threshold mix was not caught"; exit 1; fi

# SCAN SHIFT
# SCAN_WATCH names registers whose own flops are followed along their chains.
# Its bad case breaks the chain ahead of them.
SCAN_WATCH     ?=
SCAN_WATCH_BAD ?= tests/cases/scan_shift_watch_bad.txt

check-scan: check-scan-bad $(if $(SCAN_WATCH),check-scan-watch-bad)
	$(call need,$(SCAN_DEF) $(SCAN_CHAINS))
	$(if $(SCAN_WATCH),SCAN_WATCH="$(SCAN_WATCH)" )scripts/scan_shift.sh $(SCAN_DEF) $(SCAN_CHAINS) $(CHECKS)/scan

# The broken chain, and no other, must fail in simulation.
check-scan-bad:
	$(call need,$(SCAN_DEF) $(SCAN_CHAINS))
	@mkdir -p $(CHECKS)
	@scripts/scan_shift.sh $(SCAN_DEF) $(SCAN_CHAINS) $(CHECKS)/scan_bad tests/cases/scan_shift_bad.txt \
	  > $(CHECKS)/scan_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/scan_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL: 1 of' $(CHECKS)/scan_bad.log; then echo "broken chain caught, as it must be"; \
	else echo "FAIL  the broken chain was not caught"; exit 1; fi

# The chain broken ahead of the watched flops must fail, and so must they.
check-scan-watch-bad:
	$(call need,$(SCAN_DEF) $(SCAN_CHAINS))
	@mkdir -p $(CHECKS)
	@SCAN_WATCH="$(SCAN_WATCH)" scripts/scan_shift.sh $(SCAN_DEF) $(SCAN_CHAINS) $(CHECKS)/scan_watch_bad $(SCAN_WATCH_BAD) \
	  > $(CHECKS)/scan_watch_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/scan_watch_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL: 1 of [0-9]* chains, $(words $(SCAN_WATCH)) of $(words $(SCAN_WATCH)) watched' \
	  $(CHECKS)/scan_watch_bad.log; then echo "watched flops on the broken chain caught, as they must be"; \
	else echo "FAIL  the watched flops on the broken chain were not caught"; exit 1; fi

# RESET
# The sources are the checkout's, or a patched copy's (RESET_SOURCES), with
# RESET_PATCH applied on top.
RESET_SOURCES ?=
RESET_PATCH   ?=
RESET_XCHECK   = scripts/reset_xcheck.sh $(if $(RESET_SOURCES),-s $(RESET_SOURCES) )

check-reset-x: check-reset-x-bad
	$(RESET_XCHECK)$(CHECKS)/reset $(RESET_PATCH)

# The patch takes the reset off dpN_die, and exactly those eight pins must fail.
check-reset-x-bad:
	@mkdir -p $(CHECKS)
	@$(RESET_XCHECK)$(CHECKS)/reset_bad tests/cases/reset_xcheck_bad.patch > $(CHECKS)/reset_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/reset_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'RESET X CHECK FAIL: 8 outputs' $(CHECKS)/reset_bad.log \
	  && [ $$(grep -c ' dp[0-7]_die$$' $(CHECKS)/reset_bad.log) -eq 8 ] \
	  && [ $$(grep -cE '^ +[0-9]+ +[1-9][0-9]* ' $(CHECKS)/reset_bad.log) -eq 8 ]; then echo "missing reset caught, as it must be"; \
	else echo "FAIL  the missing reset was not caught"; exit 1; fi

# LINK RESET WINDOWS
# The window of each link reset pin against clk_ctl, at every corner, must lie
# inside the one that the interface states (Registers, Global registers), or
# that a grade's own document states. The clk_ctl period is the functional
# constraints'.
RESET_WINDOWS       = $(CHECKS)/reset_windows
RESET_WINDOW_STATED ?= doc/interface.rst
RESET_WINDOW_TIGHT  ?= tests/cases/reset_windows_tight.rst
CTL_PERIOD           = $(shell sed -n 's/^create_clock -name clk_ctl -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
RESET_WINDOW_JUDGE   = python3 scripts/reset_windows.py --period $(CTL_PERIOD)

reset-window-sessions:
	$(call need,$(CLOCK_TREE_DB))
	$(call fresh_spef,$(CLOCK_TREE_DB))
	@rm -rf $(RESET_WINDOWS) && mkdir -p $(RESET_WINDOWS); status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CLOCK_TREE_DB) CHECK_SPEF=$(call spef,$(CLOCK_TREE_DB)) \
	  CHECK_REPORT=$(RESET_WINDOWS)/$$corner.txt \
	    $(RUN_ROUTER) scripts/reset_windows.tcl > $(RESET_WINDOWS)/$$corner.log 2>&1 || status=1; \
	  grep '^FAIL' $(RESET_WINDOWS)/$$corner.log; \
	  test -f $(RESET_WINDOWS)/$$corner.txt || { tail -5 $(RESET_WINDOWS)/$$corner.log; echo "FAIL  no reset windows at $$corner"; status=1; }; \
	done; exit $$status

check-reset-windows: check-reset-windows-bad
	$(RESET_WINDOW_JUDGE) --interface $(RESET_WINDOW_STATED) $(RESET_WINDOWS)

# Windows narrower than the layout gives must fail on every pin edge.
check-reset-windows-bad: reset-window-sessions
	@$(RESET_WINDOW_JUDGE) --interface $(RESET_WINDOW_TIGHT) $(RESET_WINDOWS) \
	  > $(CHECKS)/reset_windows_bad.log 2>&1; status=$$?; cat $(CHECKS)/reset_windows_bad.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL  rst_.* window .* outside the stated' $(CHECKS)/reset_windows_bad.log) -eq 8 ]; then \
	  echo "narrow windows caught on all 8 pin edges, as they must be"; \
	else echo "FAIL  the narrow windows were not caught (exit $$status)"; exit 1; fi

# ECO 1 ON RELEASE 1.1
# The patches apply to a copy of the sources. The copy is synthesized, and the
# layout edit runs on release 1.1's routed database, so the frozen flow above
# still builds release 1.1 unchanged.
ECO         := build/eco1
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL     = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_ROUNDS  := $(foreach stage,cts route eco eco_shift,$(BUILD)/$(stage).def) $(ECO)/patch.def
ECO_VIEWS   := $(ECO)/views

.PHONY: eco1 eco1-sources eco1-synth eco1-views eco1-views-same eco1-views-copy eco1-views-doc eco1-own-checks eco1-bench \
        eco1-crossing eco1-hold-mutants eco1-equiv eco1-ci-function release-rebuild

$(ECO) $(ECO)/logs $(ECO)/reports:
	mkdir -p $@

# SOURCES
$(ECO)/sources.sum: FORCE | $(ECO)
	@flow/stamp.sh $@ design.json $(shell git ls-files rtl tb model/nbr_model_pkg.sv) tests/run_bench.sh tools/sim.sh $(ECO_PATCHES) eco/design_json.py

$(ECO)/design.json: $(ECO)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/tools
	cp -r design.json rtl tb $(ECO_SRC)/
	cp model/nbr_model_pkg.sv $(ECO_SRC)/model/
	cp tests/run_bench.sh $(ECO_SRC)/tests/
	cp tools/sim.sh $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_SRC) > $@.tmp && mv $@.tmp $@

eco1-sources: $(ECO)/design.json

# SYNTHESIS
$(ECO)/synth.sum: $(ECO)/design.json FORCE | $(ECO)/logs
	@flow/stamp.sh $@ $(ECO)/design.json $(ECO_RTL) tools/synth.tcl flow/nbr/config.tcl $(FLOW_SDC)

$(ECO)/synth.v: $(ECO)/synth.sum
	SYNTH_FILES="$(ECO_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO)/reports \
	  $(TIMED) $(RUN_SYNTHESIS) > $(ECO)/logs/synth.log 2>&1 || (tail -20 $(ECO)/logs/synth.log; exit 1)
	python3 flow/cell_counts.py $@ > $(ECO)/reports/synth-counts.txt
	cat $(ECO)/reports/synth-counts.txt

eco1-synth: $(ECO)/synth.v

# LAYOUT EDIT
$(ECO)/patch.sum: $(BUILD)/final.gds FORCE | $(ECO)/logs
	@flow/stamp.sh $@ $(BUILD)/final.odb eco/layout.tcl flow/eco_patch.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(ECO)/patch.odb: $(ECO)/patch.sum
	BUILD_DIR=$(ECO) ECO_START=$(BUILD)/final.odb ECO_STAGE=patch ECO_EDIT=eco/layout.tcl \
	  $(TIMED) $(RUN_ROUTER) flow/eco_patch.tcl > $(ECO)/logs/patch.log 2>&1 || (tail -20 $(ECO)/logs/patch.log; exit 1)
	tail -1 $(ECO)/logs/patch.log
	head -4 $(ECO)/reports/patch-changes.txt
	cat $(ECO)/reports/patch-corners.txt

# FILL, FINAL DATABASE, GDS AND PICTURE
$(ECO)/final.sum: $(ECO)/patch.odb FORCE
	@flow/stamp.sh $@ $(ECO)/patch.odb flow/eco_finish.tcl flow/stream.py flow/image.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(ECO)/final.gds: $(ECO)/final.sum | $(ECO)/reports
	BUILD_DIR=$(ECO) ECO_FROM=patch $(TIMED) $(RUN_ROUTER) flow/eco_finish.tcl > $(ECO)/logs/finish.log 2>&1 \
	  || (tail -20 $(ECO)/logs/finish.log; exit 1)
	tail -1 $(ECO)/logs/finish.log
	cp $(BUILD)/reports/scan_chains.txt $(ECO)/reports/scan_chains.txt
	IMAGE_DEF=$(ECO)/final.def IMAGE_PNG=$(ECO)/reports/layout.png IMAGE_WIDTH=1600 \
	  $(IMAGE) flow/image.tcl > $(ECO)/logs/image.log 2>&1 || (tail -20 $(ECO)/logs/image.log; exit 1)
	cat $(ECO)/reports/final-corners.txt

eco1: $(ECO)/synth.v $(ECO)/final.gds

# HAND-OFF VIEWS
# The same rules as release 1.1's, on the ECO's build. LEF and pin order must
# come out as release 1.1's.
eco1-views: eco1
	$(MAKE) views BUILD=$(ECO) -o $(ECO)/final.gds

eco1-views-same: eco1-views
	cmp views/nbr.lef $(ECO_VIEWS)/nbr.lef
	cmp views/pin_order.txt $(ECO_VIEWS)/pin_order.txt
	@echo "LEF and pin order of ECO 1 equal release 1.1's"

eco1-views-copy: eco1-views
	mkdir -p views/eco1
	cd $(ECO_VIEWS) && cp $(VIEW_TEXT) $(CURDIR)/views/eco1/

# The generated tables of the integration notes, from the ECO's views.
eco1-views-doc:
	python3 scripts/doc_tables.py doc/integration.rst views/eco1/pin_order.rst views/eco1/arrivals_func.rst \
	  views/eco1/arrivals_shift.rst

# OWN CHECKS ON THE ECO LAYOUT
# The four-state reset check runs on the patched RTL.
eco1-own-checks: eco1
	$(MAKE) -k $(OWN_CHECKS) BUILD=$(ECO) HOLD_ROUNDS="$(ECO_ROUNDS)" RESET_PATCH=eco/rtl.patch

# BENCH ON THE PATCHED SOURCES
eco1-bench: $(ECO)/design.json
	cd $(ECO_SRC) && NBR_TB_BUILD=$(CURDIR)/$(ECO)/tb tests/run_bench.sh $(BENCH_TOOL)

# COUNTER CROSSING UNDER SKEW
# resets_link with a model that delays every changing bit of the counter Gray
# codes on its way into clk_ctl, so that a clear can be sampled half done. The
# model reaches inside the design, so it stays out of the bench file list and
# runs only here. The patched RTL must pass, and release 1.1's must return a
# value that the counter never held.
CROSSING := $(ECO)/crossing

eco1-crossing: $(ECO)/design.json
	@rm -rf $(CROSSING)
	@for rtl in patched release; do \
	  mkdir -p $(CROSSING)/$$rtl && cp -r $(ECO_SRC) $(CROSSING)/$$rtl/src || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append(sys.argv[2]); json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	    $(CROSSING)/$$rtl/src/design.json tb/nbr_tb_crossing_skew.sv || exit 1; \
	done
	@rm -rf $(CROSSING)/release/src/rtl && cp -r rtl $(CROSSING)/release/src/rtl
	@status=0; \
	for tool in verilator simulator; do \
	  for rtl in patched release; do \
	    (cd $(CROSSING)/$$rtl/src && NBR_TB_BUILD=$(CURDIR)/$(CROSSING)/$$rtl/tb tests/run_bench.sh $$tool resets_link) \
	      > $(CROSSING)/$$rtl/$$tool.txt 2>&1; passed=$$?; \
	    log=$(CROSSING)/$$rtl/tb/logs/$$tool-test=resets_link.log; \
	    mixed=$$(cat $$log 2>/dev/null | grep -c 'crossing skew: mixed sample'); \
	    never=$$(cat $$log 2>/dev/null | grep -c 'neither the count before'); \
	    echo "$$rtl RTL: $$(grep 'resets_link' $(CROSSING)/$$rtl/$$tool.txt | head -1)"; \
	    echo "  $$mixed mixed samples, $$never reads of a value the counter never held"; \
	    if ! grep -q 'reach clk_ctl up to' $$log 2>/dev/null || [ $$mixed -eq 0 ]; then \
	      cat $(CROSSING)/$$rtl/$$tool.txt; echo "FAIL  no skewed crossing in this run"; status=1; \
	    elif [ $$rtl = patched ] && [ $$passed -ne 0 ]; then \
	      grep '^ERROR' $$log | head -20; echo "FAIL  the patched RTL fails under skew"; status=1; \
	    elif [ $$rtl = release ] && [ $$never -eq 0 ]; then \
	      grep '^ERROR' $$log | head -20; echo "FAIL  release 1.1 returned no value that the counter never held"; status=1; \
	    elif [ $$rtl = release ]; then \
	      grep 'neither the count before' $$log | head -10; \
	    fi; \
	  done; \
	done; exit $$status

# COUNTER HOLD MUTANTS
# Each patch moves the hold of the counter copies by one clk_ctl cycle, and
# resets_link must fail on it.
HOLD_MUTANTS := counter_hold_late_bad counter_hold_early_bad

eco1-hold-mutants: $(ECO)/design.json
	@status=0; \
	for mutant in $(HOLD_MUTANTS); do \
	  dir=$(ECO)/mutants/$$mutant; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC) $$dir/src || exit 1; \
	  patch -s -d $$dir/src -p1 < tests/cases/$$mutant.patch || exit 1; \
	  (cd $$dir/src && NBR_TB_BUILD=$(CURDIR)/$$dir/tb tests/run_bench.sh verilator resets_link) > $$dir/run.txt 2>&1; \
	  log=$$dir/tb/logs/verilator-test=resets_link.log; \
	  reads=$$(cat $$log 2>/dev/null | grep -c '^ERROR.* read [0-9]* at [FR][0-9]'); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null && [ $$reads -gt 0 ]; then \
	    echo "$$mutant caught by $$reads counter reads:"; \
	    grep '^ERROR.* read [0-9]* at [FR][0-9]' $$log; \
	  else \
	    cat $$dir/run.txt; echo "FAIL  $$mutant not caught"; status=1; \
	  fi; \
	done; exit $$status

# The sign-off's function checks on the patched sources, for CI.
eco1-ci-function: $(ECO)/design.json
	signoff run signoff/nbr_eco1.toml --only lock,design,bench --out build/signoff-eco1-function

# EQUIVALENCE OF THE ECO NETLIST TO THE PATCHED RTL
eco1-equiv: eco1
	$(MAKE) equiv equiv-bad BUILD=$(ECO) EQUIV_STAGE=final RTL_FILES="$(ECO_RTL)"

# RELEASE 1.1 REBUILT
# The frozen flow must still give the database that release 1.1 was signed off
# on: the netlist and the final DEF that signoff-6 judged.
release-rebuild: $(BUILD)/final.gds
	cd $(BUILD) && sha256sum -c $(CURDIR)/eco/release-1.1.sha256

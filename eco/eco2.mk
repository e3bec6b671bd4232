# ECO 2 ON RELEASE 1.3 (RELEASE 1.4)
# A sticky link-lost bit in LINK_STATUS, made in metal and vias alone from
# release 1.3's spare cells. The patches apply to a copy of release 1.2's
# sources (ECO 1's patches first); the copy is synthesized for the
# equivalence check, and the layout edit reconnects spares on release 1.3's
# routed database without adding, removing or moving a cell.
ECO2         := build/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := eco/eco2-rtl.patch eco/eco2-bench.patch
ECO2_RTL      = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_VIEWS   := $(ECO2)/views

.PHONY: eco2 eco2-sources eco2-synth eco2-bench eco2-views eco2-views-same eco2-views-copy eco2-spare-view eco2-paths eco2-own-checks eco2-equiv eco2-ci-function eco2-drc-draws eco2-drc-windows

$(ECO2) $(ECO2)/logs $(ECO2)/reports:
	mkdir -p $@

# SOURCES
$(ECO2)/sources.sum: FORCE | $(ECO2)
	@flow/stamp.sh $@ design.json $(shell git ls-files rtl tb model/nbr_model_pkg.sv) tests/run_bench.sh tools/sim.sh \
	  $(ECO_PATCHES) $(ECO2_PATCHES) eco/design_json.py

$(ECO2)/design.json: $(ECO2)/sources.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/model $(ECO2_SRC)/tests $(ECO2_SRC)/tools
	cp -r design.json rtl tb $(ECO2_SRC)/
	cp model/nbr_model_pkg.sv $(ECO2_SRC)/model/
	cp tests/run_bench.sh $(ECO2_SRC)/tests/
	cp tools/sim.sh $(ECO2_SRC)/tools/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO2_SRC) > $@.tmp && mv $@.tmp $@

eco2-sources: $(ECO2)/design.json

# SYNTHESIS
# The patched RTL's own netlist: the equivalence check holds the layout's
# netlist to it.
$(ECO2)/synth.sum: $(ECO2)/design.json FORCE | $(ECO2)/logs
	@flow/stamp.sh $@ $(ECO2)/design.json $(ECO2_RTL) tools/synth.tcl flow/nbr/config.tcl $(FLOW_SDC)

$(ECO2)/synth.v: $(ECO2)/synth.sum
	SYNTH_FILES="$(ECO2_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO2)/reports \
	  $(TIMED) $(RUN_SYNTHESIS) > $(ECO2)/logs/synth.log 2>&1 || (tail -20 $(ECO2)/logs/synth.log; exit 1)
	python3 flow/cell_counts.py $@ > $(ECO2)/reports/synth-counts.txt
	cat $(ECO2)/reports/synth-counts.txt

eco2-synth: $(ECO2)/synth.v

# BENCH ON THE PATCHED SOURCES
eco2-bench: $(ECO2)/design.json
	cd $(ECO2_SRC) && NBR_TB_BUILD=$(CURDIR)/$(ECO2)/tb tests/run_bench.sh $(BENCH_TOOL)

# LAYOUT EDIT
# On release 1.3's final database: the spares reconnected, and the list of
# nets whose pins changed.
$(ECO2)/edited.sum: $(SPARES)/final.gds FORCE | $(ECO2)/logs
	@flow/stamp.sh $@ $(SPARES)/final.odb eco/eco2-layout.tcl flow/eco2_patch.tcl $(FLOW_COMMON)

$(ECO2)/edited.def: $(ECO2)/edited.sum | $(ECO2)/reports
	BUILD_DIR=$(ECO2) ECO2_START=$(SPARES)/final.odb ECO2_EDIT=eco/eco2-layout.tcl ECO2_EDITED=$@.tmp \
	  ECO2_TOUCHED=$(ECO2)/reports/touched.txt $(TIMED) $(RUN_ROUTER) flow/eco2_patch.tcl > $(ECO2)/logs/edited.log 2>&1 \
	  || (tail -20 $(ECO2)/logs/edited.log; exit 1)
	mv $@.tmp $@
	grep 'nets touched' $(ECO2)/logs/edited.log

# ROUTING
# Only the touched nets are routed, in a scratch copy that holds every other
# net; the splice fails if any net outside the list changed.
$(ECO2)/routed.sum: $(ECO2)/edited.def FORCE
	@flow/stamp.sh $@ $(ECO2)/edited.def scripts/spare_hold_nets.py scripts/spare_splice.py flow/eco2_route.tcl $(FLOW_COMMON)

$(ECO2)/routed.def: $(ECO2)/routed.sum
	python3 scripts/spare_hold_nets.py --def $(ECO2)/edited.def --tech-lef $(TECH_LEF) --hold all \
	  --route-list $(ECO2)/reports/touched.txt -o $(ECO2)/scratch.def
	BUILD_DIR=$(ECO2) ECO2_SCRATCH=$(ECO2)/scratch.def ECO2_SCRATCH_ROUTED=$(ECO2)/scratch-routed.def \
	  $(TIMED) $(RUN_ROUTER) flow/eco2_route.tcl > $(ECO2)/logs/route.log 2>&1 || (tail -20 $(ECO2)/logs/route.log; exit 1)
	tail -1 $(ECO2)/logs/route.log
	python3 scripts/spare_splice.py --placed $(ECO2)/edited.def --routed $(ECO2)/scratch-routed.def \
	  --start $(SPARES)/final.def --touched $(ECO2)/reports/touched.txt --report $(ECO2)/reports/splice.txt -o $@.tmp
	mv $@.tmp $@
	rm -f $(ECO2)/scratch.def $(ECO2)/scratch-routed.def

# ROUTED DATABASE
$(ECO2)/patch.sum: $(ECO2)/routed.def FORCE
	@flow/stamp.sh $@ $(ECO2)/routed.def flow/spares_load.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(ECO2)/patch.odb: $(ECO2)/patch.sum
	BUILD_DIR=$(ECO2) SPARE_STAGE=patch SPARE_ROUTED=$(ECO2)/routed.def \
	  $(TIMED) $(RUN_ROUTER) flow/spares_load.tcl > $(ECO2)/logs/patch.log 2>&1 || (tail -20 $(ECO2)/logs/patch.log; exit 1)
	tail -1 $(ECO2)/logs/patch.log
	cat $(ECO2)/reports/patch-corners.txt

# FILL, FINAL DATABASE, GDS AND PICTURE
# Release 1.3's fill stays; the fill step must find no empty site.
$(ECO2)/final.sum: $(ECO2)/patch.odb FORCE
	@flow/stamp.sh $@ $(ECO2)/patch.odb flow/spares_finish.tcl flow/stream.py flow/image.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(ECO2)/final.gds: $(ECO2)/final.sum $(ECO2)/synth.v | $(ECO2)/reports
	BUILD_DIR=$(ECO2) SPARE_FROM=patch $(TIMED) $(RUN_ROUTER) flow/spares_finish.tcl > $(ECO2)/logs/finish.log 2>&1 \
	  || (tail -20 $(ECO2)/logs/finish.log; exit 1)
	tail -1 $(ECO2)/logs/finish.log
	grep -q 'added 0$$' $(ECO2)/reports/final-fill.txt || { cat $(ECO2)/reports/final-fill.txt; echo "FAIL  the fill changed"; exit 1; }
	cp $(BUILD)/reports/scan_chains.txt $(ECO2)/reports/scan_chains.txt
	IMAGE_DEF=$(ECO2)/final.def IMAGE_PNG=$(ECO2)/reports/layout.png IMAGE_WIDTH=1600 \
	  $(IMAGE) flow/image.tcl > $(ECO2)/logs/image.log 2>&1 || (tail -20 $(ECO2)/logs/image.log; exit 1)
	cat $(ECO2)/reports/final-corners.txt

eco2: $(ECO2)/synth.v $(ECO2)/final.gds

# HAND-OFF VIEWS
# Release 1.3's rules on the ECO build. The views that must not move are held
# to release 1.3's committed ones by the sign-off's rebuilt check.
eco2-views: eco2
	$(MAKE) views BUILD=$(ECO2) -o $(ECO2)/final.gds

ECO2_VIEWS_1_3   := nbr.lef
ECO2_VIEWS_1_2   := nbr_shift.sdc nbr_black_box.v pin_order.txt pin_order.rst arrivals_shift.rst
ECO2_VIEWS_MOVED := nbr_SS.lib nbr_TT.lib nbr_FF.lib arrivals_func.rst nbr_func.sdc
ECO2_VIEWS_TEXT  := $(ECO2_VIEWS_MOVED) spare_cells.csv

eco2-views-same: eco2-views
	@status=0; for file in $(ECO2_VIEWS_1_3); do \
	  if cmp -s views/spares/$$file $(ECO2_VIEWS)/$$file; then echo "same as release 1.3: $$file"; \
	  else echo "FAIL  differs from release 1.3: $$file"; status=1; fi; \
	done; \
	for file in $(ECO2_VIEWS_1_2); do \
	  if cmp -s views/eco1/$$file $(ECO2_VIEWS)/$$file; then echo "same as releases 1.2 and 1.3: $$file"; \
	  else echo "FAIL  differs from release 1.3: $$file"; status=1; fi; \
	done; \
	for file in $(ECO2_VIEWS_MOVED); do \
	  before=views/spares/$$file; test -f $$before || before=views/eco1/$$file; \
	  if cmp -s $$before $(ECO2_VIEWS)/$$file; then echo "same as release 1.3: $$file"; \
	  else echo "moved from release 1.3: $$file ($$(diff $$before $(ECO2_VIEWS)/$$file | grep -c '^>') lines)"; fi; \
	done; exit $$status

eco2-views-copy: eco2-views eco2-spare-view
	mkdir -p views/eco2
	cd $(ECO2_VIEWS) && cp $(ECO2_VIEWS_TEXT) $(CURDIR)/views/eco2/

# The spare view without the spares that ECO 2 used.
$(ECO2_VIEWS)/spare_cells.csv: $(ECO2)/final.gds scripts/spare_view.py eco/eco2-spares.txt $(SPARE_MIX)
	mkdir -p $(ECO2_VIEWS)
	python3 scripts/spare_view.py --def $(ECO2)/final.def --mix $(SPARE_MIX) --clusters spares/clusters.txt \
	  --used eco/eco2-spares.txt -o $@

eco2-spare-view: $(ECO2_VIEWS)/spare_cells.csv

# ECO 2'S PATHS
# The new paths' slack and the clock leaf's arrivals at each corner and mode,
# on release 1.3's layout and on ECO 2's, in the own checks' timer session.
ECO2_PATHS = $(ECO2)/paths
PATH_LAYOUTS ?= spares eco2

eco2-paths: eco2
	@rm -rf $(ECO2_PATHS) && mkdir -p $(ECO2_PATHS); status=0; \
	for layout in $(PATH_LAYOUTS); do \
	  for mode in func shift; do \
	    for corner in $(CHECK_CORNERS); do \
	      sdc=constraints/nbr_$$mode.sdc; \
	      CHECK_CORNER=$$corner CHECK_SDC=$$sdc CHECK_DB=build/$$layout/final.odb \
	      CHECK_SPEF=$(ECO2_PATHS)/$$layout-$$corner.spef \
	        $(RUN_ROUTER) scripts/eco2_paths.tcl > $(ECO2_PATHS)/$$layout-$$mode-$$corner.txt 2>&1 || status=1; \
	      if grep -q '^FAIL' $(ECO2_PATHS)/$$layout-$$mode-$$corner.txt || ! grep -q '^worst slack min' $(ECO2_PATHS)/$$layout-$$mode-$$corner.txt; then \
	        tail -5 $(ECO2_PATHS)/$$layout-$$mode-$$corner.txt; echo "FAIL  $$layout $$mode $$corner"; status=1; \
	      else \
	        echo "$$layout $$mode $$corner:"; grep -E '^(setup|hold|leaf|worst slack|link)' $(ECO2_PATHS)/$$layout-$$mode-$$corner.txt | sed 's/^/  /'; \
	      fi; \
	    done; \
	  done; \
	done; exit $$status

include eco/eco2-tests.mk

# OWN CHECKS ON THE ECO LAYOUT
# The four-state reset check runs on the sources with both ECOs' patches, and
# the spare check counts ECO 2's spares as used.
$(ECO2)/reset.patch: eco/rtl.patch eco/eco2-rtl.patch | $(ECO2)
	rm -rf $(ECO2)/reset-patch && mkdir -p $(ECO2)/reset-patch/a $(ECO2)/reset-patch/b
	cp -r rtl $(ECO2)/reset-patch/a/ && cp -r rtl $(ECO2)/reset-patch/b/
	patch -s -d $(ECO2)/reset-patch/b -p1 < eco/rtl.patch && patch -s -d $(ECO2)/reset-patch/b -p1 < eco/eco2-rtl.patch
	cd $(ECO2)/reset-patch && diff -ru a b > ../reset.patch.tmp; test $$? -eq 1
	mv $@.tmp $@

eco2-own-checks: eco2 $(ECO2)/reset.patch
	$(MAKE) -k $(OWN_CHECKS) spare-report spare-report-bad BUILD=$(ECO2) \
	  HOLD_ROUNDS="$(ECO_ROUNDS) $(SPARES)/patch.def $(ECO2)/patch.def" RESET_PATCH=$(ECO2)/reset.patch \
	  SPARE_BUILD=$(ECO2) SPARE_USED=eco/eco2-spares.txt

# EQUIVALENCE OF THE ECO NETLIST TO THE PATCHED RTL
# The link-lost register lives in a spare flop, which keeps its spare's name;
# the checker's copy of the netlist gives it the register's name (see
# eco/eco2-equiv-names.txt). Without it the search found no pairing of the
# registers and gave no verdict.
eco2-equiv: eco2
	$(MAKE) equiv equiv-bad equiv-names-bad BUILD=$(ECO2) EQUIV_STAGE=final RTL_FILES="$(ECO2_RTL)" \
	  EQUIV_NAMES=eco/eco2-equiv-names.txt

# The sign-off's function checks on the patched sources, for CI.
eco2-ci-function: $(ECO2)/design.json
	signoff run signoff/nbr_eco2.toml --only lock,design,bench --out build/signoff-eco2-function

# DRC DRAWS ON THE ECO LAYOUT
# Further draws of the sign-off's DRC on release 1.4's layout, and the
# windows, spare clusters and touched windows that they and the sign-off's
# own draw (build/signoff-eco2 of make signoff) cover. Seeds 12 and 13 were
# chosen because their draws hold the two touched windows that seeds 1, 3
# and 5 missed (record eco2-drc-2).
ECO2_DRC_SEEDS ?= 1 3 5 12 13

eco2-drc-draws: eco2 eco2-spare-view
	@status=0; for seed in $(ECO2_DRC_SEEDS); do \
	  signoff run signoff/nbr_eco2.toml --only drc --seed $$seed -j $(THREADS) --out build/eco2-drc-$$seed \
	    > build/eco2-drc-$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' build/eco2-drc-$$seed.log)"; \
	done; \
	$(MAKE) eco2-drc-windows || status=1; \
	exit $$status

eco2-drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(ECO2)/final.def --spares views/eco2/spare_cells.csv \
	  --nets $(ECO2)/reports/touched.txt $(DIE_W) $(DIE_H) \
	  $(wildcard build/signoff-eco2/) $(foreach seed,$(ECO2_DRC_SEEDS),$(wildcard build/eco2-drc-$(seed)/))

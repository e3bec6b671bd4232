# ECO 3 ON RELEASE 1.4 (RELEASE 1.5)
# The host's ack and NAK are taken only from flits received while the link is
# up, and the AXI4-Lite readies close on the synchronous clk_ctl reset. The
# patches apply to a copy of release 1.4's sources (ECO 1's and ECO 2's
# patches first); the layout edit reconnects spares on release 1.4's routed
# database without adding, removing or moving a cell.
ECO3         := build/eco3
ECO3_SRC     := $(ECO3)/src
ECO3_PATCHES := eco/eco3-rtl.patch eco/eco3-bench.patch
ECO3_RTL      = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_VIEWS   := $(ECO3)/views

.PHONY: eco3 eco3-sources eco3-synth eco3-bench eco3-views eco3-views-same eco3-views-copy eco3-spare-view \
        eco3-own-checks eco3-equiv eco3-ci-function eco3-mask-list eco3-paths eco2-rebuild eco3-views-load

$(ECO3) $(ECO3)/logs $(ECO3)/reports:
	mkdir -p $@

# SOURCES
$(ECO3)/sources.sum: FORCE | $(ECO3)
	@flow/stamp.sh $@ design.json $(shell git ls-files rtl tb model/nbr_model_pkg.sv) tests/run_bench.sh tools/sim.sh \
	  $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) eco/design_json.py

$(ECO3)/design.json: $(ECO3)/sources.sum
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/model $(ECO3_SRC)/tests $(ECO3_SRC)/tools
	cp -r design.json rtl tb $(ECO3_SRC)/
	cp model/nbr_model_pkg.sv $(ECO3_SRC)/model/
	cp tests/run_bench.sh $(ECO3_SRC)/tests/
	cp tools/sim.sh $(ECO3_SRC)/tools/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do patch -s -d $(ECO3_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO3_SRC) > $@.tmp && mv $@.tmp $@

eco3-sources: $(ECO3)/design.json

# SYNTHESIS
# The patched RTL's own netlist: the equivalence check holds the layout's
# netlist to it.
$(ECO3)/synth.sum: $(ECO3)/design.json FORCE | $(ECO3)/logs
	@flow/stamp.sh $@ $(ECO3)/design.json $(ECO3_RTL) tools/synth.tcl flow/nbr/config.tcl $(FLOW_SDC)

$(ECO3)/synth.v: $(ECO3)/synth.sum
	SYNTH_FILES="$(ECO3_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO3)/reports \
	  $(TIMED) $(RUN_SYNTHESIS) > $(ECO3)/logs/synth.log 2>&1 || (tail -20 $(ECO3)/logs/synth.log; exit 1)
	python3 flow/cell_counts.py $@ > $(ECO3)/reports/synth-counts.txt
	cat $(ECO3)/reports/synth-counts.txt

eco3-synth: $(ECO3)/synth.v

# BENCH ON THE PATCHED SOURCES
eco3-bench: $(ECO3)/design.json
	cd $(ECO3_SRC) && NBR_TB_BUILD=$(CURDIR)/$(ECO3)/tb tests/run_bench.sh $(BENCH_TOOL)
# LAYOUT EDIT
# On release 1.4's final database: the spares reconnected, and the list of
# nets whose pins changed. The edit and routing scripts are ECO 2's, driven
# by their ECO2_ variables.
$(ECO3)/edited.sum: $(ECO2)/final.gds FORCE | $(ECO3)/logs
	@flow/stamp.sh $@ $(ECO2)/final.odb eco/eco3-layout.tcl flow/eco2_patch.tcl $(FLOW_COMMON)

$(ECO3)/edited.def: $(ECO3)/edited.sum | $(ECO3)/reports
	BUILD_DIR=$(ECO3) ECO2_START=$(ECO2)/final.odb ECO2_EDIT=eco/eco3-layout.tcl ECO2_EDITED=$@.tmp \
	  ECO2_TOUCHED=$(ECO3)/reports/touched.txt $(TIMED) $(RUN_ROUTER) flow/eco2_patch.tcl > $(ECO3)/logs/edited.log 2>&1 \
	  || (tail -20 $(ECO3)/logs/edited.log; exit 1)
	mv $@.tmp $@
	grep 'nets touched' $(ECO3)/logs/edited.log

# ROUTING
# Only the touched nets are routed, in a scratch copy that holds every other
# net; the splice fails if any net outside the list changed.
$(ECO3)/routed.sum: $(ECO3)/edited.def FORCE
	@flow/stamp.sh $@ $(ECO3)/edited.def scripts/spare_hold_nets.py scripts/spare_splice.py flow/eco2_route.tcl $(FLOW_COMMON)

$(ECO3)/routed.def: $(ECO3)/routed.sum
	python3 scripts/spare_hold_nets.py --def $(ECO3)/edited.def --tech-lef $(TECH_LEF) --hold all \
	  --route-list $(ECO3)/reports/touched.txt -o $(ECO3)/scratch.def
	BUILD_DIR=$(ECO3) ECO2_SCRATCH=$(ECO3)/scratch.def ECO2_SCRATCH_ROUTED=$(ECO3)/scratch-routed.def \
	  $(TIMED) $(RUN_ROUTER) flow/eco2_route.tcl > $(ECO3)/logs/route.log 2>&1 || (tail -20 $(ECO3)/logs/route.log; exit 1)
	tail -1 $(ECO3)/logs/route.log
	python3 scripts/spare_splice.py --placed $(ECO3)/edited.def --routed $(ECO3)/scratch-routed.def \
	  --start $(ECO2)/final.def --touched $(ECO3)/reports/touched.txt --report $(ECO3)/reports/splice.txt -o $@.tmp
	mv $@.tmp $@
	rm -f $(ECO3)/scratch.def $(ECO3)/scratch-routed.def

# ROUTED DATABASE
$(ECO3)/patch.sum: $(ECO3)/routed.def FORCE
	@flow/stamp.sh $@ $(ECO3)/routed.def flow/spares_load.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(ECO3)/patch.odb: $(ECO3)/patch.sum
	BUILD_DIR=$(ECO3) SPARE_STAGE=patch SPARE_ROUTED=$(ECO3)/routed.def \
	  $(TIMED) $(RUN_ROUTER) flow/spares_load.tcl > $(ECO3)/logs/patch.log 2>&1 || (tail -20 $(ECO3)/logs/patch.log; exit 1)
	tail -1 $(ECO3)/logs/patch.log
	cat $(ECO3)/reports/patch-corners.txt

# FILL, FINAL DATABASE, GDS AND PICTURE
# Release 1.4's fill stays; the fill step must find no empty site.
$(ECO3)/final.sum: $(ECO3)/patch.odb FORCE
	@flow/stamp.sh $@ $(ECO3)/patch.odb flow/spares_finish.tcl flow/stream.py flow/image.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(ECO3)/final.gds: $(ECO3)/final.sum $(ECO3)/synth.v | $(ECO3)/reports
	BUILD_DIR=$(ECO3) SPARE_FROM=patch $(TIMED) $(RUN_ROUTER) flow/spares_finish.tcl > $(ECO3)/logs/finish.log 2>&1 \
	  || (tail -20 $(ECO3)/logs/finish.log; exit 1)
	tail -1 $(ECO3)/logs/finish.log
	grep -q 'added 0$$' $(ECO3)/reports/final-fill.txt || { cat $(ECO3)/reports/final-fill.txt; echo "FAIL  the fill changed"; exit 1; }
	cp $(BUILD)/reports/scan_chains.txt $(ECO3)/reports/scan_chains.txt
	IMAGE_DEF=$(ECO3)/final.def IMAGE_PNG=$(ECO3)/reports/layout.png IMAGE_WIDTH=1600 \
	  $(IMAGE) flow/image.tcl > $(ECO3)/logs/image.log 2>&1 || (tail -20 $(ECO3)/logs/image.log; exit 1)
	cat $(ECO3)/reports/final-corners.txt

eco3: $(ECO3)/synth.v $(ECO3)/final.gds

# HAND-OFF VIEWS
# Release 1.3's rules on the ECO build. The views that must not move are held
# to the committed ones by the sign-off's rebuilt check.
eco3-views: eco3
	$(MAKE) views BUILD=$(ECO3) -o $(ECO3)/final.gds

ECO3_VIEWS_1_3   := nbr.lef
ECO3_VIEWS_1_2   := nbr_shift.sdc nbr_black_box.v pin_order.txt pin_order.rst arrivals_shift.rst
ECO3_VIEWS_MOVED := nbr_SS.lib nbr_TT.lib nbr_FF.lib arrivals_func.rst nbr_func.sdc
ECO3_VIEWS_TEXT  := $(ECO3_VIEWS_MOVED) spare_cells.csv

eco3-views-same: eco3-views
	@status=0; for file in $(ECO3_VIEWS_1_3); do \
	  if cmp -s views/spares/$$file $(ECO3_VIEWS)/$$file; then echo "same as releases 1.3 and 1.4: $$file"; \
	  else echo "FAIL  differs from release 1.4: $$file"; status=1; fi; \
	done; \
	for file in $(ECO3_VIEWS_1_2); do \
	  if cmp -s views/eco1/$$file $(ECO3_VIEWS)/$$file; then echo "same as releases 1.2 to 1.4: $$file"; \
	  else echo "FAIL  differs from release 1.4: $$file"; status=1; fi; \
	done; \
	for file in $(ECO3_VIEWS_MOVED); do \
	  if cmp -s views/eco2/$$file $(ECO3_VIEWS)/$$file; then echo "same as release 1.4: $$file"; \
	  else echo "moved from release 1.4: $$file ($$(diff views/eco2/$$file $(ECO3_VIEWS)/$$file | grep -c '^>') lines)"; fi; \
	done; exit $$status

eco3-views-copy: eco3-views eco3-spare-view
	mkdir -p views/eco3
	cd $(ECO3_VIEWS) && cp $(ECO3_VIEWS_TEXT) $(CURDIR)/views/eco3/

# The spare view without the spares that ECO 2 and ECO 3 used.
$(ECO3_VIEWS)/spare_cells.csv: $(ECO3)/final.gds scripts/spare_view.py eco/eco3-spares.txt $(SPARE_MIX)
	mkdir -p $(ECO3_VIEWS)
	python3 scripts/spare_view.py --def $(ECO3)/final.def --mix $(SPARE_MIX) --clusters spares/clusters.txt \
	  --used eco/eco3-spares.txt -o $@

eco3-spare-view: $(ECO3_VIEWS)/spare_cells.csv

include eco/eco3-tests.mk

# OWN CHECKS ON THE ECO LAYOUT
# The four-state reset check runs on the sources with the three ECOs'
# patches, and the spare check counts the spares of ECO 2 and ECO 3 as used.
$(ECO3)/reset.patch: eco/rtl.patch eco/eco2-rtl.patch eco/eco3-rtl.patch | $(ECO3)
	rm -rf $(ECO3)/reset-patch && mkdir -p $(ECO3)/reset-patch/a $(ECO3)/reset-patch/b
	cp -r rtl $(ECO3)/reset-patch/a/ && cp -r rtl $(ECO3)/reset-patch/b/
	for patch in eco/rtl.patch eco/eco2-rtl.patch eco/eco3-rtl.patch; do patch -s -d $(ECO3)/reset-patch/b -p1 < $$patch || exit 1; done
	cd $(ECO3)/reset-patch && diff -ru a b > ../reset.patch.tmp; test $$? -eq 1
	mv $@.tmp $@

eco3-own-checks: eco3 $(ECO3)/reset.patch
	$(MAKE) -k $(OWN_CHECKS) spare-report spare-report-bad BUILD=$(ECO3) \
	  HOLD_ROUNDS="$(ECO_ROUNDS) $(SPARES)/patch.def $(ECO2)/patch.def $(ECO3)/patch.def" RESET_PATCH=$(ECO3)/reset.patch \
	  SPARE_BUILD=$(ECO3) SPARE_USED=eco/eco3-spares.txt

# EQUIVALENCE OF THE ECO NETLIST TO THE PATCHED RTL
# The link-lost register stays in ECO 2's spare flop, so the checker's copy
# of the netlist takes ECO 2's names (eco/eco2-equiv-names.txt).
eco3-equiv: eco3
	$(MAKE) equiv equiv-bad equiv-names-bad BUILD=$(ECO3) EQUIV_STAGE=final RTL_FILES="$(ECO3_RTL)" \
	  EQUIV_NAMES=eco/eco2-equiv-names.txt

# The sign-off's function checks on the patched sources, for CI.
eco3-ci-function: $(ECO3)/design.json
	signoff run signoff/nbr_eco3.toml --only lock,design,bench --out build/signoff-eco3-function

# MASK LIST OF ECO 3
eco3-mask-list: eco3
	$(MAKE) mask-list mask-list-bad BEFORE=$(ECO2)/final.gds AFTER=$(ECO3)/final.gds MASK_REPORT=$(ECO3)/reports/mask-list.rst

# RELEASE 1.4 REBUILT
# The database that ECO 3 edits is release 1.4's, byte for byte.
eco2-rebuild: $(ECO2)/final.gds $(ECO2)/synth.v
	cd $(ECO2) && sha256sum -c $(CURDIR)/eco/release-1.4.sha256

# ECO 3'S PATHS
# The slack of the endpoints that the edit reaches, at each corner in func,
# on release 1.4's layout and on ECO 3's, in the own checks' timer session.
ECO3_PATHS = $(ECO3)/paths

eco3-paths: eco3
	@rm -rf $(ECO3_PATHS) && mkdir -p $(ECO3_PATHS); status=0; \
	for layout in eco2 eco3; do \
	  for corner in $(CHECK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_SDC=constraints/nbr_func.sdc CHECK_DB=build/$$layout/final.odb \
	    CHECK_SPEF=$(ECO3_PATHS)/$$layout-$$corner.spef \
	      $(RUN_ROUTER) scripts/eco3_paths.tcl > $(ECO3_PATHS)/$$layout-$$corner.txt 2>&1 || status=1; \
	    if grep -q '^FAIL' $(ECO3_PATHS)/$$layout-$$corner.txt || ! grep -q '^worst slack min' $(ECO3_PATHS)/$$layout-$$corner.txt; then \
	      tail -5 $(ECO3_PATHS)/$$layout-$$corner.txt; echo "FAIL  $$layout $$corner"; status=1; \
	    else \
	      echo "$$layout func $$corner:"; grep -E '^(setup|hold|worst slack)' $(ECO3_PATHS)/$$layout-$$corner.txt | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; exit $$status

# The views of release 1.5 loaded in a test die, on the ECO build.
eco3-views-load: eco3-views
	$(MAKE) views-load BUILD=$(ECO3) -o $(ECO3)/final.gds

# SPARE CELLS ON RELEASE 1.2 (RELEASE 1.3)
# Clusters of tied spare gates and flops go into free sites of release 1.2's
# routed layout; nothing else moves, and only their tie nets are routed.
SPARES        := build/spares
SPARE_MIX     := spares/mix.txt
SPARE_TABLES  := $(SPARE_MIX) spares/clusters.txt spares/ties.txt
SPARE_VIEWS   := $(SPARES)/views
SPARE_LEFS     = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
TT_LIBS        = $(shell echo 'source flow/nbr/config.tcl; puts $$slow_libs' | FLOW_HOME=$(FLOW_HOME) tclsh \
                   | tr ' ' '\n' | grep RVT | sed 's/_SS_/_TT_/')

.PHONY: spares spares-tables spares-views spares-views-same spare-view spares-own-checks spares-equiv \
        spares-image spares-density spare-view-copy eco1-rebuild spares-drc-draws spares-drc-windows spares-views-doc spares-doc-images spares-rebuild

$(SPARES) $(SPARES)/logs $(SPARES)/reports $(SPARE_VIEWS):
	mkdir -p $@

# PLAN TABLES
# Both are committed; the sign-off's rebuilt check holds them to these.
$(SPARES)/ties.txt: $(SPARE_MIX) scripts/spare_ties.py | $(SPARES)
	python3 scripts/spare_ties.py --mix $(SPARE_MIX) --corner TT $(addprefix --lib ,$(TT_LIBS)) > $@.tmp && mv $@.tmp $@

$(SPARES)/clusters.txt: $(ECO)/final.gds scripts/spare_grid.py | $(SPARES)
	python3 scripts/spare_grid.py $(ECO)/final.def fakeram_256x128 16.72 > $@.tmp && mv $@.tmp $@

spares-tables: $(SPARES)/ties.txt $(SPARES)/clusters.txt
	cmp spares/ties.txt $(SPARES)/ties.txt
	cmp spares/clusters.txt $(SPARES)/clusters.txt

# SITES
# Each spare's site, in the free stretches nearest its cluster's centre and
# clear of the clock wires on the lower layers.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(SPARES)/sites.sum: $(ECO)/final.gds FORCE | $(SPARES)
	@flow/stamp.sh $@ $(ECO)/final.def scripts/spare_sites.py scripts/spare_hold_nets.py $(SPARE_TABLES)

$(SPARES)/sites.txt: $(SPARES)/sites.sum
	python3 scripts/spare_sites.py --def $(ECO)/final.def $(addprefix --lef ,$(SPARE_LEFS)) --tech-lef $(TECH_LEF) \
	  --mix $(SPARE_MIX) --clusters spares/clusters.txt -o $@.tmp && mv $@.tmp $@

# PLACEMENT
# The spares on their sites, fill out from under them, tie nets connected.
$(SPARES)/placed.sum: $(SPARES)/sites.txt FORCE | $(SPARES)/logs
	@flow/stamp.sh $@ $(ECO)/final.odb $(SPARES)/sites.txt flow/spares_patch.tcl spares/ties.txt $(CORNER_COMMON) $(FLOW_SDC)

$(SPARES)/placed.odb: $(SPARES)/placed.sum
	BUILD_DIR=$(SPARES) SPARE_START=$(ECO)/final.odb SPARE_STAGE=placed SPARE_SITES=$(SPARES)/sites.txt \
	  SPARE_TIES=spares/ties.txt $(TIMED) $(RUN_ROUTER) flow/spares_patch.tcl > $(SPARES)/logs/placed.log 2>&1 \
	  || (tail -20 $(SPARES)/logs/placed.log; exit 1)
	tail -1 $(SPARES)/logs/placed.log
	head -5 $(SPARES)/reports/placed-changes.txt

# TIE ROUTING
# In a scratch copy with the clock nets held as special wiring; the routed
# nets go back into the placed layout, held to release 1.2's wiring.
$(SPARES)/routed.sum: $(SPARES)/placed.odb FORCE
	@flow/stamp.sh $@ $(SPARES)/placed.def scripts/spare_hold_nets.py scripts/spare_splice.py flow/spares_route.tcl \
	  $(FLOW_COMMON)

$(SPARES)/routed.def: $(SPARES)/routed.sum
	python3 scripts/spare_hold_nets.py --def $(SPARES)/placed.def --tech-lef $(TECH_LEF) -o $(SPARES)/scratch.def
	BUILD_DIR=$(SPARES) SPARE_SCRATCH=$(SPARES)/scratch.def SPARE_SCRATCH_ROUTED=$(SPARES)/scratch-routed.def \
	  $(TIMED) $(RUN_ROUTER) flow/spares_route.tcl > $(SPARES)/logs/route.log 2>&1 || (tail -20 $(SPARES)/logs/route.log; exit 1)
	tail -1 $(SPARES)/logs/route.log
	python3 scripts/spare_splice.py --placed $(SPARES)/placed.def --routed $(SPARES)/scratch-routed.def \
	  --start $(ECO)/final.def --report $(SPARES)/reports/splice.txt -o $@.tmp && mv $@.tmp $@
	rm -f $(SPARES)/scratch.def $(SPARES)/scratch-routed.def

# ROUTED DATABASE
$(SPARES)/patch.sum: $(SPARES)/routed.def FORCE
	@flow/stamp.sh $@ $(SPARES)/routed.def flow/spares_load.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(SPARES)/patch.odb: $(SPARES)/patch.sum
	BUILD_DIR=$(SPARES) SPARE_STAGE=patch SPARE_ROUTED=$(SPARES)/routed.def \
	  $(TIMED) $(RUN_ROUTER) flow/spares_load.tcl > $(SPARES)/logs/patch.log 2>&1 || (tail -20 $(SPARES)/logs/patch.log; exit 1)
	tail -1 $(SPARES)/logs/patch.log
	cat $(SPARES)/reports/patch-corners.txt

# FILL, FINAL DATABASE, GDS AND PICTURES
$(SPARES)/final.sum: $(SPARES)/patch.odb FORCE
	@flow/stamp.sh $@ $(SPARES)/patch.odb flow/spares_finish.tcl flow/stream.py flow/image.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(SPARES)/final.gds: $(SPARES)/final.sum $(ECO)/synth.v | $(SPARES)/reports
	BUILD_DIR=$(SPARES) SPARE_FROM=patch $(TIMED) $(RUN_ROUTER) flow/spares_finish.tcl > $(SPARES)/logs/finish.log 2>&1 \
	  || (tail -20 $(SPARES)/logs/finish.log; exit 1)
	tail -1 $(SPARES)/logs/finish.log
	cp $(BUILD)/reports/scan_chains.txt $(SPARES)/reports/scan_chains.txt
	cp $(ECO)/synth.v $(SPARES)/synth.v
	IMAGE_DEF=$(SPARES)/final.def IMAGE_PNG=$(SPARES)/reports/layout.png IMAGE_WIDTH=1600 \
	  $(IMAGE) flow/image.tcl > $(SPARES)/logs/image.log 2>&1 || (tail -20 $(SPARES)/logs/image.log; exit 1)
	cat $(SPARES)/reports/final-corners.txt

spares: $(SPARES)/final.gds

# A map of the clusters over the SRAMs and the registers, for the documents.
$(SPARES)/reports/spares.png: $(SPARES)/final.gds scripts/spare_map.py
	python3 scripts/spare_map.py --def $(SPARES)/final.def --out $@

spares-image: $(SPARES)/reports/spares.png

# HAND-OFF VIEWS
# Release 1.2's rules on the spare build. The views that must not move are
# held to release 1.2's committed ones by the sign-off's rebuilt check.
spares-views: spares
	$(MAKE) views BUILD=$(SPARES) -o $(SPARES)/final.gds

# Against release 1.2's committed views: the text views that must be equal
# byte for byte, the LEF, whose lines must be release 1.2's in any order, and
# the views that the spare build may move (Liberty, the func arrival table),
# which are reported.
SPARE_VIEWS_EQUAL := nbr_func.sdc nbr_shift.sdc nbr_black_box.v pin_order.txt pin_order.rst arrivals_shift.rst
SPARE_VIEWS_MOVED := nbr_SS.lib nbr_TT.lib nbr_FF.lib arrivals_func.rst

spares-views-same: spares-views
	@status=0; for file in $(SPARE_VIEWS_EQUAL); do \
	  if cmp -s views/eco1/$$file $(SPARE_VIEWS)/$$file; then echo "same as release 1.2: $$file"; \
	  else echo "FAIL  differs from release 1.2: $$file"; status=1; fi; \
	done; \
	if cmp -s views/eco1/nbr.lef $(SPARE_VIEWS)/nbr.lef; then echo "same as release 1.2: nbr.lef"; \
	elif sort views/eco1/nbr.lef > $(SPARES)/lef-1.2.sorted && sort $(SPARE_VIEWS)/nbr.lef > $(SPARES)/lef-1.3.sorted \
	  && cmp -s $(SPARES)/lef-1.2.sorted $(SPARES)/lef-1.3.sorted; then \
	  echo "same lines as release 1.2, in another order: nbr.lef"; \
	else echo "FAIL  differs from release 1.2: nbr.lef"; status=1; fi; \
	for file in $(SPARE_VIEWS_MOVED); do \
	  if cmp -s views/eco1/$$file $(SPARE_VIEWS)/$$file; then echo "same as release 1.2: $$file"; \
	  else echo "moved from release 1.2: $$file ($$(diff views/eco1/$$file $(SPARE_VIEWS)/$$file | grep -c '^>') lines)"; fi; \
	done; exit $$status

# The spare view for the chip: every spare's name, kind, cluster and place.
$(SPARE_VIEWS)/spare_cells.csv: $(SPARES)/final.gds scripts/spare_view.py $(SPARE_MIX) | $(SPARE_VIEWS)
	python3 scripts/spare_view.py --def $(SPARES)/final.def --mix $(SPARE_MIX) --clusters spares/clusters.txt -o $@

spare-view: $(SPARE_VIEWS)/spare_cells.csv

spare-view-copy: spare-view
	mkdir -p views/spares
	cp $(SPARE_VIEWS)/spare_cells.csv views/spares/

# OWN CHECKS ON THE SPARE LAYOUT
spares-own-checks: spares
	$(MAKE) -k $(OWN_CHECKS) spare-report spare-report-bad BUILD=$(SPARES) HOLD_ROUNDS="$(ECO_ROUNDS) $(SPARES)/patch.def" \
	  RESET_PATCH=eco/rtl.patch

spares-equiv: spares
	$(MAKE) equiv equiv-bad BUILD=$(SPARES) EQUIV_STAGE=final RTL_FILES="$(ECO_RTL)"

# RELEASE 1.2 REBUILT
eco1-rebuild: $(ECO)/final.gds $(ECO)/synth.v
	cd $(ECO) && sha256sum -c $(CURDIR)/eco/release-1.2.sha256

include spares/check.mk

# Placement density in 10 um bins, release 1.2 against the spare build.
spares-density: spares
	@for design in $(ECO)/final.def $(SPARES)/final.def; do \
	  python3 scripts/placement_density.py --def $$design $(addprefix --lef ,$(SPARE_LEFS)) || exit 1; \
	done

# Further draws of the sign-off's DRC on release 1.3's layout (see DRC DRAWS
# in the Makefile), in folders of their own, then the windows that all draws
# so far covered and how many spare cells and clusters lie in them. Needs the
# whole sign-off's folder build/signoff-spares for its own draw.
spares-drc-draws: spare-view
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/nbr_spares.toml --only drc --seed $$seed -j $(THREADS) --out build/signoff-spares-drc-$$seed \
	    > build/signoff-spares-drc-$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' build/signoff-spares-drc-$$seed.log)"; \
	done; \
	$(MAKE) spares-drc-windows || status=1; \
	exit $$status

spares-drc-windows: spare-view
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(SPARES)/final.def --spares $(SPARE_VIEWS)/spare_cells.csv \
	  $(DIE_W) $(DIE_H) build/signoff-spares $(wildcard build/signoff-spares-drc-*/)

# The generated tables of the integration notes, from release 1.3's views and
# the release 1.2 views that it keeps.
spares-views-doc:
	python3 scripts/doc_tables.py doc/integration.rst views/eco1/pin_order.rst views/spares/arrivals_func.rst \
	  views/eco1/arrivals_shift.rst

# The pictures in the documents: the layout of release 1.3 and the spare map,
# reduced from the spare build's reports.
doc/spares.png: $(SPARES)/reports/spares.png
	/usr/bin/convert $< -resize 1000x -colors 64 $@

spares-doc-images: doc/spares.png
	$(MAKE) doc/layout.png BUILD=$(SPARES) -o $(SPARES)/final.gds

# RELEASE 1.3 REBUILT
# The spare build must give the final DEF of release 1.3 exactly. The sums
# were taken from a build whose views equal the committed views of 1.3, which
# the sign-off of signoff-spares-1 held equal to the build it judged.
spares-rebuild: $(SPARES)/final.gds
	cd $(SPARES) && sha256sum -c $(CURDIR)/spares/release-1.3.sha256

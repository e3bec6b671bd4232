# THE 1.6 GHz GRADE (nbr_1g6, RELEASE 2.1)
# Release 1.5's function closed with clk_core at 625 ps and clk_ctl at
# 1,250 ps, on the 1.4 GHz grade's outline and pins: a new layout from the
# RTL. Its sources are a copy of the released ones with the patches of ECO 1,
# ECO 2 and ECO 3 and then the grade's own: the bench patch (periods, ratios
# and time resolution alone) and any RTL patch. The flow is the 1.4 GHz
# grade's, run on that copy with the grade's settings
# (flow/nbr_1g6/config.tcl) and constraints (constraints/nbr_1g6_*.sdc) in a
# build folder of its own.
G16          := build/g16
G16_SRC      := $(G16)/src
G16_PATCHES  := $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(wildcard grade/rtl.patch) $(wildcard grade/bench.patch)
G16_RTL       = $(addprefix $(G16_SRC)/,$(RTL_FILES))
G16_FUNC_SDC := constraints/nbr_1g6_func.sdc
G16_FLOW_SDC := constraints/nbr_1g6_flow.sdc $(G16_FUNC_SDC)
G16_MAKE      = $(MAKE) BUILD=$(G16) NBR_GRADE=nbr_1g6 RTL_FILES="$(G16_RTL)" \
                FUNC_SDC=$(G16_FUNC_SDC) FLOW_SDC="$(G16_FLOW_SDC)" SIGNOFF_CONFIG=signoff/nbr_1g6.toml

.PHONY: g16-sources

$(G16):
	mkdir -p $@

# SOURCES
$(G16)/sources.sum: FORCE | $(G16)
	@flow/stamp.sh $@ design.json $(shell git ls-files rtl tb model/nbr_model_pkg.sv) tests/run_bench.sh tools/sim.sh \
	  $(G16_PATCHES) eco/design_json.py

$(G16)/design.json: $(G16)/sources.sum
	rm -rf $(G16_SRC)
	mkdir -p $(G16_SRC)/model $(G16_SRC)/tests $(G16_SRC)/tools
	cp -r design.json rtl tb $(G16_SRC)/
	cp model/nbr_model_pkg.sv $(G16_SRC)/model/
	cp tests/run_bench.sh $(G16_SRC)/tests/
	cp tools/sim.sh $(G16_SRC)/tools/
	for patch in $(G16_PATCHES); do patch -s -d $(G16_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(G16_SRC) > $@.tmp && mv $@.tmp $@

g16-sources: $(G16)/design.json

# FLOW
# make g16-STAGE runs the flow's target STAGE (synth, place, cts, route, eco,
# finish, flow-ci, views, own checks and the rest) on the grade.
g16-%: $(G16)/design.json
	$(G16_MAKE) $*

# SIGN-OFF
# make signoff signs off the grade: the flow at its own thread count first,
# since the views pin theirs, then the views, the whole sign-off, the own
# checks and the floorplan rules. Each step runs even when one before it
# fails, and the target fails if any does. SIGNOFF_FLAGS = --record renews
# runs/signoff.csv.
.PHONY: signoff-2.0 g16-ci-function

signoff-2.0: $(G16)/design.json
	@status=0; \
	  $(G16_MAKE) finish || status=1; \
	  $(G16_MAKE) views || status=1; \
	  signoff run signoff/nbr_1g6.toml --out build/signoff-g16 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) g16-own-checks || status=1; \
	  $(MAKE) g16-check-floorplan || status=1; \
	  exit $$status

g16-ci-function: $(G16)/design.json
	signoff run signoff/nbr_1g6.toml --only lock,design,bench,coverage,mutants --out build/signoff-g16-function

include grade/checks.mk

include grade/bench.mk

# HAND-OFF VIEWS
# The grade's text views are committed in views/nbr_1g6, where the sign-off's
# rebuilt check holds them to the ones built here.
.PHONY: g16-views-copy

g16-views-copy:
	$(G16_MAKE) views
	mkdir -p views/nbr_1g6
	cd $(G16)/views && cp $(VIEW_TEXT) $(CURDIR)/views/nbr_1g6/

# DRC DRAWS
# Further draws of the sign-off's DRC on the grade's layout, each in a folder
# of its own, and the windows that they and the sign-off's own draw cover.
G16_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

.PHONY: g16-drc-draws g16-drc-windows

g16-drc-draws:
	@status=0; for seed in $(G16_DRC_SEEDS); do \
	  signoff run signoff/nbr_1g6.toml --only drc --seed $$seed -j 3 --out build/g16-drc-$$seed \
	    > build/g16-drc-$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' build/g16-drc-$$seed.log)"; \
	done; exit $$status

g16-drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(G16)/final.def $(DIE_W) $(DIE_H) build/signoff-g16 \
	  $(wildcard build/g16-drc-*/)

# The grade's routed layout for the documents, cut down to 1000 pixels and
# 64 colours.
doc/layout_1g6.png: $(G16)/final.gds
	/usr/bin/convert $(G16)/reports/layout.png -resize 1000x -colors 64 $@

.PHONY: g16-layout-image
g16-layout-image: doc/layout_1g6.png

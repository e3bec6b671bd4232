include tools/tools.mk

BUILD   := build/nbr
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A grade of the block names its settings (flow/GRADE/config.tcl) by NBR_GRADE.
NBR_GRADE    ?=
GRADE_CONFIG := $(if $(NBR_GRADE),flow/$(NBR_GRADE)/config.tcl)
export NBR_GRADE

FLOW_COMMON := flow/common.tcl flow/scan.tcl flow/reports.tcl flow/nbr/config.tcl $(GRADE_CONFIG) tools/router_hooks.tcl
FUNC_SDC    := constraints/nbr_func.sdc
FLOW_SDC    := constraints/nbr_flow.sdc $(FUNC_SDC)
TIMED       := /usr/bin/time -f 'wall %e s, peak %M KB'

.PHONY: all synth floorplan place early check-floorplan check-floorplan-bad \
        model bench ci-function docs cts route eco finish place-image layout-image flow-ci check-route \
        check-route-bad signoff signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 clean FORCE

all: place

$(BUILD) $(BUILD)/logs:
	mkdir -p $@

# SYNTHESIS
$(BUILD)/synth.sum: FORCE | $(BUILD)
	@flow/stamp.sh $@ design.json $(RTL_FILES) tools/synth.tcl flow/nbr/config.tcl $(GRADE_CONFIG) $(FLOW_SDC)

$(BUILD)/synth.v: $(BUILD)/synth.sum | $(BUILD)/logs
	SYNTH_FILES="$(RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports \
	  $(TIMED) $(RUN_SYNTHESIS) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)
	python3 flow/cell_counts.py $@ > $(BUILD)/reports/synth-counts.txt
	cat $(BUILD)/reports/synth-counts.txt

synth: $(BUILD)/synth.v

# FLOORPLAN
$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	@flow/stamp.sh $@ $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	BUILD_DIR=$(BUILD) $(TIMED) $(RUN_ROUTER) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)
	tail -1 $(BUILD)/logs/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# PLACEMENT
$(BUILD)/place.sum: $(BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/floorplan.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(BUILD)/place.odb: $(BUILD)/place.sum
	BUILD_DIR=$(BUILD) $(TIMED) $(RUN_ROUTER) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/place.log; exit 1)
	tail -1 $(BUILD)/logs/place.log
	cat $(BUILD)/reports/place-timing.txt

place: $(BUILD)/place.odb

# CHECKS
SIGNOFF_CONFIG ?= signoff/nbr.toml

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(BUILD)/early

check-floorplan: $(BUILD)/place.odb check-floorplan-bad
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def $(BUILD)/place.def

# The bad settings must fail on the rules that they break.
check-floorplan-bad: $(BUILD)/place.odb | $(BUILD)/logs
	python3 scripts/check_floorplan.py --settings flow/nbr/config.tcl --settings tests/cases/floorplan_bad.tcl \
	  $(BUILD)/place.def > $(BUILD)/logs/check-floorplan-bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/check-floorplan-bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad settings passed the check"; exit 1; fi

ci-function:
	signoff run signoff/nbr.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

docs: | $(BUILD)
	mkdir -p $(BUILD)/docs
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file $(BUILD)/docs/$$(basename $$file .rst).html || exit 1; done

model:
	$(MAKE) -C model/murphi

bench:
	tests/run_bench.sh

# CLOCK TREE
CORNER_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/extract.tcl scripts/extract.tcl

$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/place.odb flow/cts.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	BUILD_DIR=$(BUILD) $(TIMED) $(RUN_ROUTER) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/cts.log; exit 1)
	tail -1 $(BUILD)/logs/cts.log
	cat $(BUILD)/reports/cts-corners.txt $(BUILD)/reports/cts-clocks.txt

cts: $(BUILD)/cts.odb

# ROUTING
$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/cts.odb flow/route.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(BUILD)/route.odb: $(BUILD)/route.sum
	BUILD_DIR=$(BUILD) $(TIMED) $(RUN_ROUTER) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/route.log; exit 1)
	tail -1 $(BUILD)/logs/route.log
	cat $(BUILD)/reports/route-corners.txt

route: $(BUILD)/route.odb

# ECO ON THE ROUTED DESIGN
# A round with the flow's constraints, then one in shift mode.
SHIFT_SDC := constraints/nbr_shift.sdc
SHIFT_FLOW_SDC := constraints/nbr_shift_flow.sdc $(SHIFT_SDC)

$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/route.odb flow/eco.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	BUILD_DIR=$(BUILD) ECO_FROM=route ECO_STAGE=eco ECO_SDC=$(firstword $(FLOW_SDC)) \
	  $(TIMED) $(RUN_ROUTER) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || (tail -20 $(BUILD)/logs/eco.log; exit 1)
	tail -1 $(BUILD)/logs/eco.log
	cat $(BUILD)/reports/eco-changes.txt $(BUILD)/reports/eco-corners.txt

$(BUILD)/eco_shift.sum: $(BUILD)/eco.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/eco.odb flow/eco.tcl $(CORNER_COMMON) $(SHIFT_FLOW_SDC)

$(BUILD)/eco_shift.odb: $(BUILD)/eco_shift.sum
	BUILD_DIR=$(BUILD) ECO_FROM=eco ECO_STAGE=eco_shift ECO_SDC=$(firstword $(SHIFT_FLOW_SDC)) \
	  $(TIMED) $(RUN_ROUTER) flow/eco.tcl > $(BUILD)/logs/eco_shift.log 2>&1 || (tail -20 $(BUILD)/logs/eco_shift.log; exit 1)
	tail -1 $(BUILD)/logs/eco_shift.log
	cat $(BUILD)/reports/eco_shift-changes.txt $(BUILD)/reports/eco_shift-corners.txt

eco: $(BUILD)/eco_shift.odb

# FILL, FINAL DATABASE, GDS AND PICTURE
IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(BUILD)/final.sum: $(BUILD)/eco_shift.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/eco_shift.odb flow/finish.tcl flow/stream.py flow/image.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(BUILD)/final.gds: $(BUILD)/final.sum
	BUILD_DIR=$(BUILD) $(TIMED) $(RUN_ROUTER) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/finish.log; exit 1)
	tail -1 $(BUILD)/logs/finish.log
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$(BUILD)/reports/layout.png IMAGE_WIDTH=1600 \
	  $(IMAGE) flow/image.tcl > $(BUILD)/logs/image.log 2>&1 || (tail -20 $(BUILD)/logs/image.log; exit 1)
	cat $(BUILD)/reports/final-corners.txt

finish: $(BUILD)/final.gds

$(BUILD)/reports/place.png: $(BUILD)/place.odb
	IMAGE_DEF=$(BUILD)/place.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 IMAGE_DENSITY=1 \
	  $(IMAGE) flow/image.tcl > $(BUILD)/logs/image-place.log 2>&1 || (tail -20 $(BUILD)/logs/image-place.log; exit 1)

place-image: $(BUILD)/reports/place.png

# The routed layout for the documents, cut down to 1000 pixels and 64 colours.
doc/layout.png: $(BUILD)/final.gds
	/usr/bin/convert $(BUILD)/reports/layout.png -resize 1000x -colors 64 $@

layout-image: doc/layout.png

# ROUTED DESIGN CHECKS
# The routed database after both ECO rounds, each sign-off mode in a session of
# its own. The bad case must fail on the rules that it breaks.
check-route: $(BUILD)/eco_shift.odb | $(BUILD)/logs
	@status=0; for mode in func shift; do \
	  BUILD_DIR=$(BUILD) CHECK_STAGE=eco_shift CHECK_MODE=$$mode CHECK_SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) \
	    $(RUN_ROUTER) scripts/check_route.tcl > $(BUILD)/logs/check-route-$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|  [^ ]|check_route|unconstrained|(setup|hold)/)" $(BUILD)/logs/check-route-$$mode.log; \
	done; exit $$status

check-route-bad: $(BUILD)/eco_shift.odb | $(BUILD)/logs
	BUILD_DIR=$(BUILD) CHECK_STAGE=eco_shift CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) \
	  CHECK_CASE=tests/cases/route_bad.tcl $(RUN_ROUTER) scripts/check_route.tcl \
	  > $(BUILD)/logs/check-route-bad.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|check_route)" $(BUILD)/logs/check-route-bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad case passed the check"; exit 1; fi

# The flow at full size through detailed routing and the ECO rounds, for CI.
flow-ci: check-route check-route-bad

# HAND-OFF VIEWS
# One session a mode, with all three corners, writes the stand-alone
# constraints and the arrival table, and the functional one also the abstract,
# the netlist and the one SPEF. Each corner's timing view comes from a session
# of its own: with several corners loaded, the fast view took the slow
# clock-to-output. The timing views read the stand-alone functional
# constraints without the input drivers, which the model would add to every
# arc.
VIEWS        := $(BUILD)/views
VIEW_SDC     := $(BUILD)/nbr_func_views.sdc
VIEW_TEXT    := nbr.lef nbr_SS.lib nbr_TT.lib nbr_FF.lib nbr_func.sdc nbr_shift.sdc nbr_black_box.v \
                pin_order.txt pin_order.rst arrivals_func.rst arrivals_shift.rst
VIEW_FILES   := $(VIEW_TEXT) nbr.v nbr.spef nbr.gds
VIEW_SCRIPTS := flow/views.tcl scripts/views_mode.tcl scripts/views_ports.tcl scripts/pin_order.py scripts/black_box.py

.PHONY: views views-pins-bad views-copy views-doc views-load drc-draws drc-windows drc-windows-bad

# Two builds of the views must compare equal, so their sessions keep one
# thread count.
$(VIEWS)/pin_order.txt views-load: THREADS = 4

$(BUILD)/views.sum: $(BUILD)/final.gds FORCE
	@flow/stamp.sh $@ $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds $(VIEW_SCRIPTS) rtl/nbr.sv \
	  $(CORNER_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(VIEWS)/pin_order.txt: $(BUILD)/views.sum | $(BUILD)/logs
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(BUILD)/reports
	for mode in func shift; do \
	  BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEWS_MODE=$$mode \
	    $(TIMED) $(RUN_ROUTER) scripts/views_mode.tcl > $(BUILD)/logs/views-$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views-$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/views-$$mode.log; \
	done
	grep -v '^ *set_driving_cell' $(VIEWS)/nbr_func.sdc > $(VIEW_SDC)
	for corner in SS TT FF; do \
	  BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEW_SDC) \
	    $(TIMED) $(RUN_ROUTER) flow/views.tcl > $(BUILD)/logs/views-$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views-$$corner.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/views-$$corner.log; \
	done
	cp $(BUILD)/final.gds $(VIEWS)/nbr.gds
	python3 scripts/black_box.py $(VIEWS)/nbr.v --rtl rtl/nbr.sv -o $(VIEWS)/nbr_black_box.v
	python3 scripts/pin_order.py $(BUILD)/final.def -o $@ --rst $(VIEWS)/pin_order.rst --lef $(VIEWS)/nbr.lef \
	  || { rm -f $@; exit 1; }
	@status=0; for file in $(VIEW_FILES); do \
	  if [ -s $(VIEWS)/$$file ]; then printf '%12d  %s\n' $$(stat -c %s $(VIEWS)/$$file) $$file; \
	  else echo "missing or empty: $(VIEWS)/$$file"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $@; fi; exit $$status

views: $(VIEWS)/pin_order.txt

# An abstract with two die-port pins swapped must fail the pin comparison.
views-pins-bad: $(VIEWS)/pin_order.txt | $(BUILD)/logs
	sed -f tests/cases/pin_order_bad.sed $(VIEWS)/nbr.lef > $(BUILD)/nbr_pins_bad.lef
	python3 scripts/pin_order.py $(BUILD)/final.def -o $(BUILD)/pin_order_bad.txt --lef $(BUILD)/nbr_pins_bad.lef \
	  > $(BUILD)/logs/views-pins-bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/views-pins-bad.log; \
	  if [ $$status -eq 0 ]; then echo "the swapped pins passed the comparison"; exit 1; fi

# The text views are committed in views/, where the sign-off's rebuilt check
# holds them to the ones built here.
views-copy: $(VIEWS)/pin_order.txt
	mkdir -p views
	cd $(VIEWS) && cp $(VIEW_TEXT) $(CURDIR)/views/

# The generated tables of the integration notes, from the committed views.
views-doc:
	python3 scripts/doc_tables.py doc/integration.rst views/pin_order.rst views/arrivals_func.rst views/arrivals_shift.rst

# LOAD TEST
# The views as the chip reads them: a top that holds the block, linted with
# the black box, then the abstract and one corner's model a session, placed
# in a test die and timed by the router's timer, and held to the block's own
# timing of the same paths.
LOAD_DIR := $(BUILD)/views-load

views-load: $(VIEWS)/pin_order.txt | $(BUILD)/logs
	rm -rf $(LOAD_DIR)
	mkdir -p $(LOAD_DIR)
	python3 scripts/black_box.py $(VIEWS)/nbr.v --rtl rtl/nbr.sv --test-top $(LOAD_DIR)/nbr_load.v
	verilator --lint-only --top-module nbr_load $(LOAD_DIR)/nbr_load.v $(VIEWS)/nbr_black_box.v
	@status=0; for corner in ss tt ff; do \
	  BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(VIEW_SDC) LOAD_DIR=$(LOAD_DIR) LOAD_CORNER=$$corner \
	    $(RUN_ROUTER) scripts/views_load.tcl > $(LOAD_DIR)/load-$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|pins on|Error)" $(LOAD_DIR)/load-$$corner.log; \
	done; \
	python3 scripts/views_compare.py --reports $(BUILD)/reports --load $(LOAD_DIR) -o $(LOAD_DIR)/compare.txt \
	  || status=1; \
	exit $$status

# SIGN-OFF
# make signoff-1.5 signs off release 1.5 (ECO 3), the 1.4 GHz grade, and
# checks that releases 1.1 to 1.4 rebuilt byte for byte: the ECO build's views
# first, since the sign-off holds the committed ones to them, then the whole
# sign-off, the project's own checks on the layout, the spare check with the
# spares that ECO 2 and ECO 3 used, the mask list and the new bench cases on
# release 1.4's RTL and on the patch. signoff-1.1 to signoff-1.4 keep the
# earlier releases' sign-offs runnable. Each step runs even when one before it
# fails, and the target fails if any does. SIGNOFF_FLAGS = --record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signoff-2.0

signoff-1.5: eco3-views eco3-spare-view spares-views spare-view build/spares/ties.txt build/spares/clusters.txt
	@status=0; \
	  $(MAKE) release-rebuild || status=1; \
	  $(MAKE) eco1-rebuild || status=1; \
	  $(MAKE) spares-rebuild || status=1; \
	  $(MAKE) eco2-rebuild || status=1; \
	  $(MAKE) eco3-views-same || status=1; \
	  signoff run signoff/nbr_eco3.toml --out build/signoff-eco3 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco3-own-checks || status=1; \
	  $(MAKE) eco3-mask-list || status=1; \
	  $(MAKE) eco3-bench-release || status=1; \
	  exit $$status

signoff-1.4: eco2-views eco2-spare-view spares-views spare-view build/spares/ties.txt build/spares/clusters.txt
	@status=0; \
	  $(MAKE) release-rebuild || status=1; \
	  $(MAKE) eco1-rebuild || status=1; \
	  $(MAKE) spares-rebuild || status=1; \
	  $(MAKE) eco2-views-same || status=1; \
	  signoff run signoff/nbr_eco2.toml --out build/signoff-eco2 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco2-own-checks || status=1; \
	  $(MAKE) mask-list mask-list-bad || status=1; \
	  exit $$status

signoff-1.3: spares-views spare-view build/spares/ties.txt build/spares/clusters.txt
	@status=0; \
	  $(MAKE) spares-views-same || status=1; \
	  signoff run signoff/nbr_spares.toml --out build/signoff-spares $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) spares-own-checks || status=1; \
	  $(MAKE) spares-rebuild || status=1; \
	  exit $$status

signoff-1.1: $(VIEWS)/pin_order.txt
	@status=0; \
	  signoff run signoff/nbr.toml --out build/signoff-full $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) release-rebuild || status=1; \
	  exit $$status

signoff-1.2: eco1-views
	@status=0; \
	  $(MAKE) eco1-views-same || status=1; \
	  signoff run signoff/nbr_eco1.toml --out build/signoff-eco1 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco1-own-checks || status=1; \
	  $(MAKE) eco1-rebuild || status=1; \
	  exit $$status

# DRC DRAWS
# The sign-off's DRC runs on a random draw of the die's 10 um windows. Further
# draws (--seed), each in an output folder of its own, run the same deck on
# other windows of the same build; drc-windows then counts which windows all
# the draws so far have covered, and fails on a window file it cannot place.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
DIE_W = $(shell awk '/^set die_width/ {print $$3}' flow/nbr/config.tcl)
DIE_H = $(shell awk '/^set die_height/ {print $$3}' flow/nbr/config.tcl)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

drc-draws:
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/nbr.toml --only drc --seed $$seed -j $(THREADS) --out build/signoff-drc-$$seed \
	    > build/signoff-drc-$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' build/signoff-drc-$$seed.log)"; \
	done; \
	$(MAKE) drc-windows || status=1; \
	exit $$status

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(BUILD)/final.def $(DIE_W) $(DIE_H) build/signoff-full $(wildcard build/signoff-drc-*/)

# Two files of one draw on the same window must fail the count.
drc-windows-bad:
	rm -rf build/drc-windows-bad && mkdir -p build/drc-windows-bad/drc
	cp build/signoff-full/drc/window0.gds build/drc-windows-bad/drc/window0.gds
	cp build/signoff-full/drc/window0.gds build/drc-windows-bad/drc/window1.gds
	@if $(KLAYOUT_PYTHON) scripts/drc_windows.py $(DIE_W) $(DIE_H) build/drc-windows-bad; then \
	  echo "a window drawn twice in one draw passed the count"; exit 1; \
	else echo "a window drawn twice in one draw failed the count, as it must"; fi

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include tools/equiv.mk
include eco/eco1.mk
include spares/spares.mk
include eco/eco2.mk
include eco/eco2-masks.mk
include eco/eco3.mk
include grade/nbr_1g6.mk

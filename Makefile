include tools/tools.mk

BUILD   := build/nbr
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_COMMON := flow/common.tcl flow/scan.tcl flow/reports.tcl flow/nbr/config.tcl
FUNC_SDC    := constraints/nbr_func.sdc
FLOW_SDC    := constraints/nbr_flow.sdc $(FUNC_SDC)
TIMED       := /usr/bin/time -f 'wall %e s, peak %M KB'

.PHONY: all synth floorplan place early check-floorplan check-floorplan-bad \
        model bench ci-function docs cts route eco finish flow-ci check-route signoff clean FORCE

all: place

$(BUILD) $(BUILD)/logs:
	mkdir -p $@

# SYNTHESIS
$(BUILD)/synth.sum: FORCE | $(BUILD)
	@flow/stamp.sh $@ design.json $(RTL_FILES) tools/synth.tcl flow/nbr/config.tcl $(FLOW_SDC)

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
early: $(BUILD)/place.odb
	signoff run signoff/nbr.toml --early $(BUILD)/place.def --out $(BUILD)/early

check-floorplan: $(BUILD)/place.odb check-floorplan-bad
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def $(BUILD)/place.def

# The bad settings must fail on the rules that they break.
check-floorplan-bad: $(BUILD)/place.odb | $(BUILD)/logs
	python3 scripts/check_floorplan.py --settings flow/nbr/config.tcl --settings tests/cases/floorplan_bad.tcl \
	  $(BUILD)/place.def > $(BUILD)/logs/check-floorplan-bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/check-floorplan-bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad settings passed the check"; exit 1; fi

ci-function:
	signoff run signoff/nbr.toml --only lock,design,bench

docs: | $(BUILD)
	mkdir -p $(BUILD)/docs
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file $(BUILD)/docs/$$(basename $$file .rst).html || exit 1; done

model:
	$(MAKE) -C model/murphi

bench:
	tests/run_bench.sh

# CLOCK TREE
CORNER_COMMON := $(FLOW_COMMON) flow/corners.tcl

$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/place.odb flow/cts.tcl $(CORNER_COMMON) $(FLOW_SDC)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	BUILD_DIR=$(BUILD) $(TIMED) $(RUN_ROUTER) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/cts.log; exit 1)
	tail -1 $(BUILD)/logs/cts.log
	cat $(BUILD)/reports/cts-corners.txt $(BUILD)/reports/cts-clocks.txt

cts: $(BUILD)/cts.odb

# LATER STAGES
route finish signoff:
	@echo "$@: this stage is not built yet"
	@exit 1

clean:
	rm -rf $(BUILD)

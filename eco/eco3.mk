# ECO 3 ON RELEASE 1.4 (RELEASE 1.5)
# The host's ack and NAK are taken only from flits received while the link is
# up, and the AXI4-Lite readies close on the synchronous clk_ctl reset. The
# patches apply to a copy of release 1.4's sources (ECO 1's and ECO 2's
# patches first); the layout edit reconnects spares on release 1.4's routed
# database without adding, removing or moving a cell.
ECO3         := build/eco3
ECO3_SRC     := $(ECO3)/src
ECO3_PATCHES := eco/eco3-rtl.patch $(wildcard eco/eco3-bench.patch)
ECO3_RTL      = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_VIEWS   := $(ECO3)/views

.PHONY: eco3 eco3-sources eco3-synth eco3-bench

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

-include eco/eco3-tests.mk

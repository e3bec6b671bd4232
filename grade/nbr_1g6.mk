# THE 1.6 GHz GRADE (nbr_1g6, RELEASE 2.0)
# Release 1.4's function closed with clk_core at 625 ps and clk_ctl at
# 1,250 ps, on the 1.4 GHz grade's outline and pins: a new layout from the
# RTL. Its sources are a copy of the released ones with ECO 1's and ECO 2's
# patches and then the grade's own: the bench patch (periods, ratios and time
# resolution alone) and any RTL patch. The flow is the 1.4 GHz grade's, run on
# that copy with the grade's settings (flow/nbr_1g6/config.tcl) and
# constraints (constraints/nbr_1g6_*.sdc) in a build folder of its own.
G16          := build/g16
G16_SRC      := $(G16)/src
G16_PATCHES  := $(ECO_PATCHES) $(ECO2_PATCHES) $(wildcard grade/rtl.patch) $(wildcard grade/bench.patch)
G16_RTL       = $(addprefix $(G16_SRC)/,$(RTL_FILES))
G16_FUNC_SDC := constraints/nbr_1g6_func.sdc
G16_FLOW_SDC := constraints/nbr_1g6_flow.sdc $(G16_FUNC_SDC)
G16_MAKE      = $(MAKE) BUILD=$(G16) NBR_GRADE=nbr_1g6 RTL_FILES="$(G16_RTL)" \
                FUNC_SDC=$(G16_FUNC_SDC) FLOW_SDC="$(G16_FLOW_SDC)"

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

include grade/checks.mk

# EQUIVALENCE
EQUIV_STAGE  ?= place
EQUIV_DIR     = $(BUILD)/equiv
EQUIV_BUDGET := 1800
EQUIV_REMOVE := scan_out
# A file of 'INSTANCE REGISTER' lines: cells of the layout that hold a register
# under another name (spare flops of a metal-only change), renamed in the
# checker's copy of the netlist. Empty for a layout from synthesis.
EQUIV_NAMES  ?=
EQUIV_CLOCKS  = $(shell python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_LIBS    = $(shell echo 'source flow/nbr/config.tcl; puts $$slow_libs' | FLOW_HOME=$(FLOW_HOME) tclsh)

equiv_comma := ,
equiv_space := $(subst x,,x x)
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))

.PHONY: equiv equiv-bad equiv-synth equiv-inputs equiv-names-bad

# INPUTS
equiv-inputs: $(BUILD)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/bad
	$(SYNTHESIS) ref --top nbr $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVE) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(EQUIV_DIR)/in/synth.v SYNTH_REPORTS=$(EQUIV_DIR)/reports \
	  SYNTH_STAGES=$(EQUIV_DIR)/in/stages $(RUN_SYNTHESIS) > $(EQUIV_DIR)/stages.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/stages.log; exit 1)
	@cmp -s $(EQUIV_DIR)/in/synth.v $(BUILD)/synth.v \
	  || echo "note: the flow's synthesis netlist is not the one that the sources give now, so the stages may guide less"
	EQUIV_DB=$(BUILD)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE)_full.v $(RUN_ROUTER) tools/equiv/netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	python3 tools/equiv/remove_ports.py $(EQUIV_DIR)/$(EQUIV_STAGE)_full.v $(EQUIV_DIR)/in/$(EQUIV_STAGE).v $(EQUIV_REMOVE)
	$(if $(EQUIV_NAMES),python3 tools/equiv/rename.py $(EQUIV_DIR)/in/$(EQUIV_STAGE).v $(EQUIV_NAMES) \
	  --registers $(EQUIV_DIR)/in/synth.v -o $(EQUIV_DIR)/$(EQUIV_STAGE)_named.v \
	  && mv $(EQUIV_DIR)/$(EQUIV_STAGE)_named.v $(EQUIV_DIR)/in/$(EQUIV_STAGE).v)
	python3 tools/equiv/remove_ports.py $(BUILD)/synth.v $(EQUIV_DIR)/in/synth_flow.v $(EQUIV_REMOVE)

# PROOFS
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with every input in in/ or bad/.
equiv_job = sed -e 's|@NAME@|$(1)|' -e 's|@NETLIST@|$(2)|' -e 's|@TOP@|nbr|' -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' \
	  -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  tools/equiv/job.yaml > $(EQUIV_DIR)/in/$(1).yaml; \
	(cd $$(realpath $(EQUIV_DIR)) && $(TIMED) $(EQUIVALENCE) --config in/$(1).yaml > $(1).out 2>&1); \
	status=$$?; tail -2 $(EQUIV_DIR)/$(1).out; \
	python3 tools/equiv/verdict.py $(EQUIV_DIR)/$(1).json $$status $(3)

equiv: equiv-inputs
	@$(call equiv_job,$(EQUIV_STAGE),in/$(EQUIV_STAGE).v)

equiv-synth: equiv-inputs
	@$(call equiv_job,synth,in/synth_flow.v)

# The edited netlist must come out as a difference with a counterexample.
equiv-bad: equiv-inputs
	sed -f tests/cases/equiv_bad.sed $(EQUIV_DIR)/in/$(EQUIV_STAGE).v > $(EQUIV_DIR)/bad/$(EQUIV_STAGE).v
	@! cmp -s $(EQUIV_DIR)/in/$(EQUIV_STAGE).v $(EQUIV_DIR)/bad/$(EQUIV_STAGE).v \
	  || (echo "the bad case no longer changes the netlist"; exit 1)
	@$(call equiv_job,bad,bad/$(EQUIV_STAGE).v,--expect different)

# A names file with an absent instance, a taken name and a name that synthesis
# does not give must fail the renaming, each line on its own. It reads the
# layout netlist as written, before any renaming.
equiv-names-bad: equiv-inputs | $(BUILD)/logs
	python3 tools/equiv/rename.py $(EQUIV_DIR)/$(EQUIV_STAGE)_full.v tests/cases/equiv_names_bad.txt \
	  --registers $(EQUIV_DIR)/in/synth.v -o $(EQUIV_DIR)/bad/named.v > $(BUILD)/logs/equiv-names-bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/equiv-names-bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad names passed the renaming"; exit 1; fi; \
	  test $$(grep -c '^FAIL' $(BUILD)/logs/equiv-names-bad.log) -eq 3 || { echo "not every bad line failed"; exit 1; }

# OWN CHECKS OF THE GRADE
# Run with the grade's constraints, sources and stated windows. The link-lost
# register is a scanned flop here, so the scan check follows it along its chain.
G16_CHECKS     = $(G16)/checks
G16_STATED    := doc/grade_1g6.rst
G16_CHECK_VARS = CLOCK_PAIR_WINDOW=$(G16_STATED) RESET_WINDOW_STATED=$(G16_STATED) \
                 RESET_WINDOW_TIGHT=tests/cases/reset_windows_tight_1g6.rst RESET_SOURCES=$(G16_SRC) \
                 SCAN_WATCH=u_regs.link_lost

.PHONY: g16-own-checks g16-check-floorplan g16-check-floorplan-bad

g16-own-checks: $(G16)/design.json
	$(G16_MAKE) -k own-checks $(G16_CHECK_VARS)

# FLOORPLAN
# The outline, pins and every other rule of the 1.4 GHz grade hold. The grade
# sets no utilization target, so utilization is reported only. The check reads
# the layout that the flow left and builds no stage.
G16_SETTINGS = --settings flow/nbr/config.tcl --settings flow/nbr_1g6/config.tcl

g16-check-floorplan: g16-check-floorplan-bad
	$(call need,$(G16)/floorplan.def $(G16)/place.def)
	python3 scripts/check_floorplan.py $(G16_SETTINGS) --floorplan $(G16)/floorplan.def $(G16)/place.def

# The bad settings must fail on exactly the six rules that they break.
G16_FLOORPLAN_BROKEN = outline halo keep-out north.gap layers chains

g16-check-floorplan-bad:
	$(call need,$(G16)/place.def)
	@mkdir -p $(G16_CHECKS)
	@python3 scripts/check_floorplan.py $(G16_SETTINGS) --settings tests/cases/floorplan_bad.tcl $(G16)/place.def \
	  > $(G16_CHECKS)/floorplan_bad.log 2>&1; status=$$?; cat $(G16_CHECKS)/floorplan_bad.log; \
	missed=""; for rule in $(G16_FLOORPLAN_BROKEN); do \
	  grep -q "^FAIL  $$rule " $(G16_CHECKS)/floorplan_bad.log || missed="$$missed $$rule"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missed" ] \
	  && [ $$(grep -c '^FAIL' $(G16_CHECKS)/floorplan_bad.log) -eq $(words $(G16_FLOORPLAN_BROKEN)) ]; then \
	  echo "bad settings caught on the $(words $(G16_FLOORPLAN_BROKEN)) rules that they break, as they must be"; \
	else echo "FAIL  the bad settings were not caught as they must be (exit $$status, not failed:$$missed)"; exit 1; fi

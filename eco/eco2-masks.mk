# MASK LIST OF ECO 2
# The layers that differ between release 1.3's GDS and release 1.4's, by an
# XOR of the two top cells. ECO 2 may only edit V1 and M2 to M7, with their
# label and pin datatypes, and any other layer that differs fails the list.
BEFORE        ?= $(SPARES)/final.gds
AFTER         ?= $(ECO2)/final.gds
MASK_REPORT   ?= $(ECO2)/reports/mask-list.rst
MASK_EDITABLE ?= V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
MASK_TESTS    := build/eco2-masks
MASK_LAYER_MAP = $(shell echo 'source flow/nbr/config.tcl; puts $$layer_map' | FLOW_HOME=$(FLOW_HOME) tclsh)
MASK_LIST      = $(TIMED) $(KLAYOUT_PYTHON) scripts/mask_list.py --layer-map $(MASK_LAYER_MAP) \
                 --editable "$(MASK_EDITABLE)"
MASK_EDIT      = $(TIMED) $(KLAYOUT_PYTHON) scripts/mask_list_edit.py

.PHONY: mask-list mask-list-good mask-list-bad

mask-list:
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_LIST) $(BEFORE) $(AFTER) --report $(MASK_REPORT)

# Release 1.3 against itself must list no layer, and against a copy with one
# box added on M3 exactly M3. The copy is written anew, so its cell headers
# carry other dates.
mask-list-good:
	@test -f $(BEFORE) || { echo "FAIL  missing $(BEFORE)"; exit 1; }
	@mkdir -p $(MASK_TESTS)
	$(MASK_EDIT) $(BEFORE) --add 30/0 20.0 20.0 20.5 20.1 --out $(MASK_TESTS)/added_m3.gds
	@status=0; \
	for test in "same:$(BEFORE):none" "added_m3:$(MASK_TESTS)/added_m3.gds:M3 (30/0)"; do \
	  name=$${test%%:*}; rest=$${test#*:}; after=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(MASK_TESTS)/mask-list-$$name.log; \
	  $(MASK_LIST) $(BEFORE) $$after --report $(MASK_TESTS)/mask-list-$$name.rst > $$log 2>&1; code=$$?; \
	  grep -E '^(changed layers|PASS|FAIL|wall)' $$log; \
	  if [ $$code -eq 0 ] && grep -qxF "changed layers: $$expect" $$log; then echo "passed  $$name"; \
	  else echo "FAIL  $$name: expected a pass with changed layers: $$expect (exit $$code)"; status=1; fi; \
	done; exit $$status

# A copy with one inverter moved four sites east must fail, on M1 among the
# layers that the move changes.
MASK_BAD_EXPECT := FAIL  layer M1 (19/0) differs outside the editable layers

mask-list-bad:
	@test -f $(BEFORE) || { echo "FAIL  missing $(BEFORE)"; exit 1; }
	@mkdir -p $(MASK_TESTS)
	$(MASK_EDIT) $(BEFORE) --move INVx1_ASAP7_75t_R 4 --out $(MASK_TESTS)/moved.gds
	@log=$(MASK_TESTS)/mask-list-moved.log; \
	$(MASK_LIST) $(BEFORE) $(MASK_TESTS)/moved.gds --report $(MASK_TESTS)/mask-list-moved.rst > $$log 2>&1; code=$$?; \
	grep -E '^(changed layers|PASS|FAIL|wall)' $$log; \
	if [ $$code -ne 0 ] && grep -qF "$(MASK_BAD_EXPECT)" $$log; then echo "caught  moved cell"; \
	else echo "FAIL  the moved cell was not caught (exit $$code, expected \"$(MASK_BAD_EXPECT)\")"; exit 1; fi

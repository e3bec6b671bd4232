# SPARE CELL REPORT
SPARE_BUILD ?= build/spares
SPARE_DEF   ?= $(SPARE_BUILD)/final.def
SPARE_BOUND ?= 30
SPARE_USED  ?=
SPARE_SHORTFALL ?= fail
SPARE_LEFS ?= $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SPARE_CASES = $(sort $(wildcard tests/cases/spare_report_*.txt))
SPARE_CHECK = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/spare_report.py \
              $(addprefix --lef ,$(SPARE_LEFS)) --mix spares/mix.txt --clusters spares/clusters.txt

.PHONY: spare-report spare-report-bad

spare-report:
	@test -f $(SPARE_DEF) || { echo "FAIL  missing $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(SPARE_BUILD)/reports
	@$(SPARE_CHECK) --def $(SPARE_DEF) --bound $(SPARE_BOUND) --shortfall $(SPARE_SHORTFALL) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) --report $(SPARE_BUILD)/reports/spare-report.txt

# Each case edits a copy of the layout, and the check must fail on it with the
# expected line. A copy is deleted once its case is caught, since each is as
# large as the layout. A case with used lines carries its own table of used
# spares, which the check reads with it. On a layout whose change used spares,
# SPARE_USED names that change's table, which goes with every case, so that
# each case breaks one rule alone.
spare-report-bad:
	@test -f $(SPARE_DEF) || { echo "FAIL  missing $(SPARE_DEF)"; exit 1; }
	@test -n "$(SPARE_CASES)" || { echo "FAIL  no spare report cases"; exit 1; }
	@rm -rf $(SPARE_BUILD)/bad && mkdir -p $(SPARE_BUILD)/bad; status=0; \
	for case in $(SPARE_CASES); do \
	  name=$$(basename $$case .txt); name=$${name#spare_report_}; \
	  copy=$(SPARE_BUILD)/bad/$$name.def; log=$(SPARE_BUILD)/bad/$$name.log; \
	  expect=$$(sed -n 's/^expect: *//p' $$case); bound=$$(sed -n 's/^bound: *//p' $$case); \
	  used=$(SPARE_USED); table=""; \
	  if grep -q '^used:' $$case; then table=$(SPARE_BUILD)/bad/$$name.used; used=$$table; fi; \
	  if ! python3 scripts/spare_mutate.py $$case --def $(SPARE_DEF) --out $$copy $${table:+--used-out $$table} \
	    > $$log 2>&1; then \
	    cat $$log; echo "FAIL  case $$name: no broken copy written"; status=1; continue; \
	  fi; \
	  if [ -n "$$table" ] && [ -n "$(SPARE_USED)" ]; then cat $(SPARE_USED) >> $$table; fi; \
	  $(SPARE_CHECK) --def $$copy --bound $${bound:-$(SPARE_BOUND)} $${used:+--used $$used} \
	    --report $(SPARE_BUILD)/bad/$$name.txt >> $$log 2>&1; code=$$?; \
	  line=$$(grep '^FAIL' $$log | grep -F -- "$$expect" | head -1); \
	  if [ $$code -ne 0 ] && [ -n "$$line" ]; then \
	    echo "caught  $$name: $$line"; rm -f $$copy; \
	  else \
	    grep '^FAIL' $$log; echo "FAIL  case $$name not caught (exit $$code, expected a line with \"$$expect\")"; status=1; \
	  fi; \
	done; exit $$status

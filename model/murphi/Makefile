BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300

RUMUR = rumur --threads $(THREADS) --deadlock-detection stuck --max-errors 1
CC = cc
CFLAGS = -O2 -mcx16

# CONFIGURATIONS
link-reset_SRC = link.m
link-reset_SED =
link-credit_SRC = link.m
link-credit_SED = -e 's/^  PORTS: 1;/  PORTS: 2;/' -e 's/^  RESETS: 1;/  RESETS: 0;/' \
                  -e 's/^  WRITES: 0;/  WRITES: 2;/' -e 's/^  BRIDGE_DATA: true;/  BRIDGE_DATA: false;/'
link-stale-init_SRC = link.m
link-stale-init_SED = -e 's/^  SESSION_ECHO: true;/  SESSION_ECHO: false;/'
link-credit-raise_SRC = link.m
link-credit-raise_SED = $(link-credit_SED) -e 's/^  CREDIT_GATE: true;/  CREDIT_GATE: false;/'

port-order_SRC = port.m
port-order_SED =
port-broken-order_SRC = port.m
port-broken-order_SED = -e 's/^  ORDER_RULE: true;/  ORDER_RULE: false;/'
port-free-at-abort_SRC = port.m
port-free-at-abort_SED = $(port-broken-order_SED) -e 's/^  FREE_AT_STATUS: true;/  FREE_AT_STATUS: false;/'
port-protocol_SRC = port.m
port-protocol_SED = $(port-broken-order_SED) -e 's/^  PROTOCOL_IS_ERROR: false;/  PROTOCOL_IS_ERROR: true;/'

# Every run in EXPECT_FAIL turns off one fix or rule and must end in an error.
PASS = link-reset link-credit port-order port-broken-order
EXPECT_FAIL = link-stale-init link-credit-raise port-free-at-abort port-protocol

.PHONY: all link port expected-fail clean $(PASS) $(EXPECT_FAIL)

all: $(PASS) expected-fail

link: link-reset link-credit
port: port-order port-broken-order
expected-fail: $(EXPECT_FAIL)

.SECONDEXPANSION:
.SECONDARY:

# BUILD
$(BUILD)/%.m: $$($$*_SRC) Makefile | $(BUILD)
	sed -e "" $($*_SED) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# RUN
$(PASS): %: $(BUILD)/%.bin
	@echo "== $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "states, .* rules fired|No error found|error\(s\) found" $(BUILD)/$@.log | grep -v thread; \
	  if [ $$status -eq 124 ]; then echo "$@: ran past $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$@: FAIL, trace in $(BUILD)/$@.log"; exit 1; fi; \
	  echo "$@: pass"

$(EXPECT_FAIL): %: $(BUILD)/%.bin
	@echo "== $@ (must fail)"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "Assertion failed|invariant .* failed|^\s+ack outside|error\(s\) found|No error found" $(BUILD)/$@.log | sort -u; \
	  if [ $$status -eq 124 ]; then echo "$@: ran past $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ]; then echo "$@: passed but must fail"; exit 1; fi; \
	  echo "$@: failed as expected, trace in $(BUILD)/$@.log"

clean:
	rm -rf $(BUILD)

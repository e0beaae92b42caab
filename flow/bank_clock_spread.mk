# BANK CLOCK SPREAD
# Arrival at each bank clock pin of the routed top on its extracted wires,
# one sta session for each corner, with the bank's own view of that corner.
# Inputs default to the sign-off outputs.
FLOW_HOME ?= /opt/orfs/flow
SPREAD_WORK = build/bank_clock_spread$(CONFIG_SUFFIX)
SPREAD_REPORT = $(SPREAD_WORK)/bank_clock_spread.rpt
SPREAD_CORNERS = SS TT FF
SPREAD_LIMIT = 10

SPREAD_NETLIST ?= build/signoff/$(TOP_LEVEL)/layout/final.v
SPREAD_SPEF_SS ?= build/signoff/$(TOP_LEVEL)/parasitics/SS.spef
SPREAD_SPEF_TT ?= build/signoff/$(TOP_LEVEL)/parasitics/TT.spef
SPREAD_SPEF_FF ?= build/signoff/$(TOP_LEVEL)/parasitics/FF.spef
SPREAD_BANK_VIEWS ?= build/$(BANK_LEVEL)/views
SPREAD_BANK_LIB_SS = $(SPREAD_BANK_VIEWS)/mob_bank_slow.lib
SPREAD_BANK_LIB_TT = $(SPREAD_BANK_VIEWS)/mob_bank_typical.lib
SPREAD_BANK_LIB_FF = $(SPREAD_BANK_VIEWS)/mob_bank_fast.lib

# In the FF set, the SIMPLE RVT file is present under a second date as a link
# to the same library, so it is read once.
SPREAD_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
spread_libs = $(filter-out %_250407.lib.gz,$(wildcard $(foreach vt,L R SL,$(SPREAD_NLDM)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*)))

# One session: $(1) corner, $(2) SPEF, $(3) log. The exit status is kept
# beside the log.
define spread_session
	SPREAD_CORNER=$(1) SPREAD_LIMIT=$(SPREAD_LIMIT) SPREAD_NETLIST=$(SPREAD_NETLIST) \
	  SPREAD_SPEF=$(2) SPREAD_BANK_LIB=$(SPREAD_BANK_LIB_$(1)) SPREAD_LIBS='$(call spread_libs,$(1))' \
	  sta -no_splash -threads 1 -exit scripts/bank_clock_spread.tcl > $(3) 2>&1; echo $$? > $(3).status
endef

.PHONY: bank-clock-spread bank-clock-spread-fault

# Every corner must leave a PASS line and a zero exit status.
bank-clock-spread:
	rm -rf $(SPREAD_WORK)
	mkdir -p $(SPREAD_WORK)
	$(call spread_session,SS,$(SPREAD_SPEF_SS),$(SPREAD_WORK)/SS.log)
	$(call spread_session,TT,$(SPREAD_SPEF_TT),$(SPREAD_WORK)/TT.log)
	$(call spread_session,FF,$(SPREAD_SPEF_FF),$(SPREAD_WORK)/FF.log)
	@for corner in $(SPREAD_CORNERS); do \
	  grep -v '^BANK CLOCK SPREAD ' $(SPREAD_WORK)/$$corner.log; \
	  verdict=FAIL; \
	  if grep -q "^BANK CLOCK SPREAD $$corner PASS$$" $(SPREAD_WORK)/$$corner.log \
	    && [ "$$(cat $(SPREAD_WORK)/$$corner.log.status)" = 0 ]; then verdict=PASS; fi; \
	  echo "BANK CLOCK SPREAD $$corner $$verdict"; \
	done > $(SPREAD_REPORT)
	@cat $(SPREAD_REPORT)
	@! grep -q "^BANK CLOCK SPREAD .* FAIL$$" $(SPREAD_REPORT)

# CHECK ON BAD INPUT
# Two damaged copies of the SS SPEF must fail: one with 20 fF more on a node
# of the trunk's west arm, about the arm's own wire capacitance, and one
# without the net of the east arm.
SPREAD_FAULT = $(SPREAD_WORK)/fault

bank-clock-spread-fault:
	rm -rf $(SPREAD_FAULT)
	mkdir -p $(SPREAD_FAULT)
	awk '/^\*[0-9]+ clknet_trunk_west$$/ { id = $$1 } \
	  /^\*D_NET / { inside = ($$2 == id) } \
	  inside && /^\*CAP/ { section = 1; print; next } \
	  inside && section && NF == 3 { $$3 += 0.02; section = 0; added = 1 } \
	  /^\*END/ { inside = 0 } { print } END { exit !added }' \
	  $(SPREAD_SPEF_SS) > $(SPREAD_FAULT)/load.spef
	awk '/^\*[0-9]+ clknet_trunk_east$$/ { id = $$1 } /^\*D_NET / { skip = ($$2 == id) } \
	  !skip { print } /^\*END/ { skip = 0 }' $(SPREAD_SPEF_SS) > $(SPREAD_FAULT)/open.spef
	test $$(grep -c '^\*D_NET' $(SPREAD_FAULT)/open.spef) -eq $$(($$(grep -c '^\*D_NET' $(SPREAD_SPEF_SS)) - 1))
	$(call spread_session,SS,$(SPREAD_FAULT)/load.spef,$(SPREAD_FAULT)/load.log)
	$(call spread_session,SS,$(SPREAD_FAULT)/open.spef,$(SPREAD_FAULT)/open.log)
	test "$$(cat $(SPREAD_FAULT)/load.log.status)" != 0
	grep "^FAIL SS: bank clock pins spread .* over the limit" $(SPREAD_FAULT)/load.log
	grep -q "^BANK CLOCK SPREAD SS FAIL" $(SPREAD_FAULT)/load.log
	test "$$(cat $(SPREAD_FAULT)/open.log.status)" != 0
	grep "^FAIL SS: clk_trunk_east/Y on the clock path of .* is not fully annotated" $(SPREAD_FAULT)/open.log | head -1
	grep -q "^BANK CLOCK SPREAD SS FAIL" $(SPREAD_FAULT)/open.log
	@echo "bank-clock-spread-fault: both damaged SPEF files gave FAIL"

# FLAT TIMING
# The top's routed netlist with each of the eight banks linked to the bank's
# routed netlist and its own SPEF, one sta session for each mode and corner.
# Inputs default to the sign-off outputs. FLAT_SOURCE=flow takes the flow's
# results instead, whose single SPEF serves both corners.
FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
include flow/config.mk
FLOW_HOME ?= /opt/orfs/flow
FLAT_WORK = build/flat_timing$(CONFIG_SUFFIX)
FLAT_REPORT = $(FLAT_WORK)/flat_timing.rpt
FLAT_SOURCE ?= signoff
FLAT_THREADS = 2
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

ifeq ($(FLAT_SOURCE),flow)
FLAT_BANK_NETLIST ?= build/$(BANK_LEVEL)/results/asap7/mob_bank/base/6_final.v
FLAT_TOP_NETLIST ?= build/$(TOP_LEVEL)/results/asap7/sendai_mob/base/6_final.v
FLAT_BANK_SPEF_slow ?= build/$(BANK_LEVEL)/results/asap7/mob_bank/base/6_final.spef
FLAT_BANK_SPEF_fast ?= build/$(BANK_LEVEL)/results/asap7/mob_bank/base/6_final.spef
FLAT_TOP_SPEF_slow ?= build/$(TOP_LEVEL)/results/asap7/sendai_mob/base/6_final.spef
FLAT_TOP_SPEF_fast ?= build/$(TOP_LEVEL)/results/asap7/sendai_mob/base/6_final.spef
else
FLAT_BANK_NETLIST ?= build/signoff/$(BANK_LEVEL)/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/$(TOP_LEVEL)/layout/final.v
FLAT_BANK_SPEF_slow ?= build/signoff/$(BANK_LEVEL)/parasitics/SS.spef
FLAT_BANK_SPEF_fast ?= build/signoff/$(BANK_LEVEL)/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= build/signoff/$(TOP_LEVEL)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= build/signoff/$(TOP_LEVEL)/parasitics/FF.spef
endif

FLAT_SDC_func = constraints/sendai_mob.func.sdc
FLAT_SDC_shift = constraints/sendai_mob.shift.sdc

# The bank port budgets, and the bank SDC of each mode for its period and
# setup uncertainty.
FLAT_BUDGETS = constraints/mob_bank.budgets.tcl
FLAT_BANK_SDC_func = constraints/mob_bank.func.sdc
FLAT_BANK_SDC_shift = constraints/mob_bank.shift.sdc

# LIBRARIES
# The SRAM has a typical view only. In the FF set, the SIMPLE RVT file is
# present under a second date as a link to the same library, so it is read once.
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIBS_slow = $(wildcard $(foreach vt,L R SL,$(FLAT_NLDM)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*)) \
  $(FLAT_NLDM)/fakeregfile_32x46.lib
FLAT_LIBS_fast = $(filter-out %_250407.lib.gz,$(wildcard $(foreach vt,L R SL,$(FLAT_NLDM)/asap7sc7p5t_*_$(vt)VT_FF_nldm_2*))) \
  $(FLAT_NLDM)/fakeregfile_32x46.lib

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_BANK_SPEF_$(corner))) \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)) $(FLAT_BANK_SDC_$(mode))) $(FLAT_BUDGETS) \
  $(FLAT_LIBS_slow) $(FLAT_LIBS_fast)

# One sta session: $(1) run folder, $(2) mode, $(3) corner, $(4) SDC,
# $(5) bank SPEF. The session writes section.rpt, paths.rpt and budgets.tsv,
# and its exit status is kept beside them for the report to judge.
define flat_timing_session
	rm -rf $(1)
	mkdir -p $(1)
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_OUT=$(1) \
	  FLAT_LIBS='$(FLAT_LIBS_$(3))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_BANK_SPEF=$(5) \
	  FLAT_BANK_SDC=$(FLAT_BANK_SDC_$(2)) FLAT_BUDGETS=$(FLAT_BUDGETS) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(1)/session.log 2>&1; \
	  echo $$? > $(1)/status
	cat $(1)/session.log
endef

.PHONY: flat-timing flat-timing-inputs flat-timing-budgets flat-timing-fault
FLAT_RUN_TARGETS = $(addprefix flat-timing-run-,$(FLAT_RUNS))
.PHONY: $(FLAT_RUN_TARGETS)

# INPUT FILES
# A missing input fails the check and is named in the report.
flat-timing-inputs:
	mkdir -p $(FLAT_WORK)
	@test $(words $(FLAT_LIBS_slow)) -eq 16 -a $(words $(FLAT_LIBS_fast)) -eq 16 \
	  || { echo "FLAT TIMING FAIL: expected 15 standard-cell libraries and the SRAM at each corner" \
	  | tee $(FLAT_REPORT); exit 1; }
	@missing=0; for file in $(sort $(FLAT_INPUTS)); do \
	  [ -r $$file ] || { echo "FLAT TIMING FAIL: missing input $$file"; missing=1; }; \
	done > $(FLAT_WORK)/inputs.log; cat $(FLAT_WORK)/inputs.log; \
	if [ $$missing -ne 0 ]; then cp $(FLAT_WORK)/inputs.log $(FLAT_REPORT); exit 1; fi

# RUNS
# Two sessions at a time, each on two threads.
$(FLAT_RUN_TARGETS): flat-timing-run-%:
	$(call flat_timing_session,$(FLAT_WORK)/$*,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(FLAT_SDC_$(firstword $(subst _, ,$*))),$(FLAT_BANK_SPEF_$(lastword $(subst _, ,$*))))
	test "$$(cat $(FLAT_WORK)/$*/status)" = 0

# REPORT
# Every run must leave its section, a PASS verdict and a zero exit status.
flat-timing: flat-timing-inputs
	-$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j2 -k $(FLAT_RUN_TARGETS)
	@{ echo "Flat timing of sendai_mob with eight mob_bank instances"; \
	  echo ""; \
	  echo "Top netlist   $(FLAT_TOP_NETLIST)"; \
	  echo "Bank netlist  $(FLAT_BANK_NETLIST)"; \
	  $(foreach corner,$(FLAT_CORNERS),echo "SPEF $(corner)     top $(FLAT_TOP_SPEF_$(corner)), bank $(FLAT_BANK_SPEF_$(corner))";) \
	  echo "SRAM model    fakeregfile_32x46, typical only: slacks marked est are estimates"; \
	  for run in $(FLAT_RUNS); do \
	    echo ""; echo "----------------------------------------------------------------"; \
	    cat $(FLAT_WORK)/$$run/section.rpt 2>/dev/null || echo "$$run: no report section, the session did not finish"; \
	  done; \
	  echo ""; echo "----------------------------------------------------------------"; \
	  $(FLAT_BUDGET_TABLE); \
	  echo ""; \
	  for run in $(FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; verdict=FAIL; \
	    if grep -q "^VERDICT $$mode $$corner PASS$$" $(FLAT_WORK)/$$run/section.rpt 2>/dev/null \
	      && [ "$$(cat $(FLAT_WORK)/$$run/status 2>/dev/null)" = 0 ]; then verdict=PASS; fi; \
	    echo "FLAT TIMING $$mode $$corner $$verdict"; \
	  done; } > $(FLAT_REPORT)
	@grep "^FLAT TIMING " $(FLAT_REPORT)
	@! grep -q "^FLAT TIMING .* FAIL$$" $(FLAT_REPORT)

# BANK PORT BUDGETS
# The worst port of each budget group over the eight banks, from the last
# sessions, as it stands in the flat report.
FLAT_BUDGET_TABLE = tclsh scripts/flat_budgets.tcl $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/$(run)/budgets.tsv)

flat-timing-budgets:
	$(FLAT_BUDGET_TABLE)

# CHECK ON BAD INPUT
# Three damaged copies, each timed in func at the slow corner, must fail: the
# SDC with the core clock at 700 ps, the bank SPEF without the network of its
# clock port, which leaves the top's clock net partly annotated in every bank,
# and a budget table whose scan_in group matches no port and whose records
# share is cut to 100 ps.
FLAT_FAULT = $(FLAT_WORK)/fault

flat-timing-fault: flat-timing-inputs
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)
	sed 's/-name clk -period 1111 /-name clk -period 700 /' $(FLAT_SDC_func) > $(FLAT_FAULT)/sendai_mob.func.sdc
	grep -q -- '-name clk -period 700 ' $(FLAT_FAULT)/sendai_mob.func.sdc
	awk '/^\*[0-9]+ clk$$/ { id = $$1 } /^\*D_NET / { skip = ($$2 == "clk" || $$2 == id) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(FLAT_BANK_SPEF_slow) > $(FLAT_FAULT)/mob_bank.spef
	test $$(grep -c '^\*D_NET' $(FLAT_FAULT)/mob_bank.spef) -eq $$(($$(grep -c '^\*D_NET' $(FLAT_BANK_SPEF_slow)) - 1))
	cp $(FLAT_BUDGETS) $(FLAT_FAULT)/mob_bank.budgets.tcl
	echo 'set bank_port_budgets [lmap row $$bank_port_budgets {switch [lindex $$row 0] {records {lset row 3 100} scan_in {lset row 2 {scan_input[*]}}}; set row}]' \
	  >> $(FLAT_FAULT)/mob_bank.budgets.tcl
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j2 flat-timing-fault-sdc flat-timing-fault-spef flat-timing-fault-budget
	test "$$(cat $(FLAT_FAULT)/sdc/status)" != 0
	grep -q "^FAIL func slow: whole design setup: slack -" $(FLAT_FAULT)/sdc/session.log
	grep -q "^VERDICT func slow FAIL$$" $(FLAT_FAULT)/sdc/section.rpt
	test "$$(cat $(FLAT_FAULT)/spef/status)" != 0
	grep -q "^FAIL func slow: .* drivers are partly annotated" $(FLAT_FAULT)/spef/session.log
	grep -q "^VERDICT func slow FAIL$$" $(FLAT_FAULT)/spef/section.rpt
	test "$$(cat $(FLAT_FAULT)/budget/status)" != 0
	grep -q '^FAIL func slow: g_bank\[0\]\.u_bank: no port matches scan_input\[\*\] of budget group scan_in$$' $(FLAT_FAULT)/budget/session.log
	grep -q '^FAIL func slow: g_bank\[0\]\.u_bank: records, input setup over budget at [0-9]* ports' $(FLAT_FAULT)/budget/session.log
	grep -q "^VERDICT func slow FAIL$$" $(FLAT_FAULT)/budget/section.rpt
	@echo "flat-timing-fault: all three damaged inputs gave FAIL"

.PHONY: flat-timing-fault-sdc flat-timing-fault-spef flat-timing-fault-budget

flat-timing-fault-sdc:
	$(call flat_timing_session,$(FLAT_FAULT)/sdc,func,slow,$(FLAT_FAULT)/sendai_mob.func.sdc,$(FLAT_BANK_SPEF_slow))

flat-timing-fault-spef:
	$(call flat_timing_session,$(FLAT_FAULT)/spef,func,slow,$(FLAT_SDC_func),$(FLAT_FAULT)/mob_bank.spef)

flat-timing-fault-budget: FLAT_BUDGETS = $(FLAT_FAULT)/mob_bank.budgets.tcl
flat-timing-fault-budget:
	$(call flat_timing_session,$(FLAT_FAULT)/budget,func,slow,$(FLAT_SDC_func),$(FLAT_BANK_SPEF_slow))

# THE BANK'S SIDE
# The worst slack of the bank's own side of each budget group, from the bank's
# sign-off layout with its functional SDC, at the slow and the fast corner
# (scripts/bank_side.tcl), for the table of doc/budgets.rst.
BANK_SIDE_WORK = build/bank_side$(CONFIG_SUFFIX)
.PHONY: bank-side
bank-side:
	mkdir -p $(BANK_SIDE_WORK)
	$(foreach corner,slow fast,BANK_SIDE_CORNER=$(corner) BANK_SIDE_LIBS='$(FLAT_LIBS_$(corner))' \
	  BANK_SIDE_NETLIST=$(FLAT_BANK_NETLIST) BANK_SIDE_SPEF=$(FLAT_BANK_SPEF_$(corner)) \
	  BANK_SIDE_SDC=$(FLAT_BANK_SDC_func) BANK_SIDE_BUDGETS=$(FLAT_BUDGETS) \
	  sta -no_splash -exit scripts/bank_side.tcl > $(BANK_SIDE_WORK)/$(corner).log 2>&1 \
	  && grep '^BANK SIDE' $(BANK_SIDE_WORK)/$(corner).log \
	  && test $$(grep -c '^BANK SIDE' $(BANK_SIDE_WORK)/$(corner).log) -eq $$(grep -c '^  {' $(FLAT_BUDGETS)) &&) true

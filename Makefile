SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 8

include flow/config.mk
include flow/mob_bank.mk
include flow/sendai_mob.mk
include flow/reset_x.mk
include flow/scan_shift.mk
include flow/flat_timing.mk
include flow/bank_clock_spread.mk
include flow/handoff.mk
include flow/sendai_mob_eco1.mk

.DEFAULT_GOAL := ci
.PHONY: ci ci-function ci-derivative ci-eco1 ci-flow ci-early ci-own ci-scan model

# CI
# The README's test command. Function checks at both levels, the bank's flow
# through placement with its checks, and the early sign-off of both levels.
ci: ci-function ci-derivative ci-eco1 ci-flow ci-early check-faults ci-own ci-scan

# CI takes the bank's views from the placed bank, so the top is placed
# without routing the bank first.
ci ci-flow ci-early check-faults ci-scan: BANK_VIEW_STAGE = place

ci-function:
	signoff run signoff/$(BANK_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_$(BANK_LEVEL)
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_$(TOP_LEVEL)

# The four-way derivative's lock, design and bench, and its reset simulation.
ci-derivative:
	signoff run signoff/mob_bank_w4.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_mob_bank_w4
	signoff run signoff/sendai_mob_w4.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_sendai_mob_w4
	$(MAKE) --no-print-directory reset-x WAYS=4

# Functional ECO 1: lock, design and bench on the patched copies.
ci-eco1: eco1-sources
	signoff run signoff/$(ECO1_LEVEL).toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_$(ECO1_LEVEL)

ci-flow: bank-check top-floorplan-check

# Own short checks that need no layout, each with its run on damaged input.
ci-own: reset-x reset-x-fault

# The scan shift simulation on the placed netlists of both levels. The top's
# placed netlist still has the stitcher's chain order.
ci-scan: bank-place top-place
	$(MAKE) --no-print-directory scan-shift-bank scan-shift-top scan-shift-fault \
	  SCAN_SHIFT_BANK_NETLIST=$(BANK_RESULTS)/3_place.odb SCAN_SHIFT_TOP_NETLIST=$(TOP_RESULTS)/3_place.odb \
	  SCAN_SHIFT_TOP_CHAINS=$(TOP_WORK)/scan_chains.tsv

ci-early: bank-place top-synth
	signoff run signoff/$(BANK_LEVEL).toml --early $(BANK_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES)

# PROTOCOL MODELS
# Outside CI: each model runs for minutes.
model:
	$(MAKE) -C model

# OWN CHECKS ON BAD INPUT
# Each check must fail on a deliberately damaged copy of its input.
FAULTS = build/faults$(CONFIG_SUFFIX)
.PHONY: check-faults

check-faults: bank-check top-floorplan-check
	mkdir -p $(FAULTS)
	cp constraints/mob_bank.func.sdc $(FAULTS)/mob_bank.func.sdc
	sed 's/ parity_error}/ parity_err}/' constraints/mob_bank.budgets.tcl > $(FAULTS)/mob_bank.budgets.tcl
	GOOD_ODB=$(BANK_RESULTS)/3_place.odb GOOD_CHAINS=$(BANK_WORK)/scan_chains.tsv \
	  BAD_ODB=$(abspath $(FAULTS))/mob_bank.odb openroad -no_init -exit tests/faults/damage_bank.tcl
	GOOD_ODB=$(TOP_RESULTS)/3_place.odb BAD_ODB=$(abspath $(FAULTS))/sendai_mob.odb \
	  openroad -no_init -exit tests/faults/damage_top.tcl
	! $(MAKE) --no-print-directory bank-check-placed BANK_CHECK_ODB=$(abspath $(FAULTS))/mob_bank.odb \
	  BANK_CHECK_MODES='func $(FAULTS)/mob_bank.func.sdc' > $(FAULTS)/placed.log 2>&1
	grep -q "parity_err" $(FAULTS)/placed.log
	mkdir -p $(FAULTS)/shift
	cp constraints/mob_bank.budgets.tcl $(FAULTS)/shift/mob_bank.budgets.tcl
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/&\nset_case_analysis 1 [get_ports test_mode]/' \
	  constraints/mob_bank.shift.sdc > $(FAULTS)/shift/mob_bank.shift.sdc
	grep -qx "set_case_analysis 1 \[get_ports test_mode\]" $(FAULTS)/shift/mob_bank.shift.sdc
	! $(MAKE) --no-print-directory bank-check-placed \
	  BANK_CHECK_MODES='func constraints/mob_bank.func.sdc shift $(FAULTS)/shift/mob_bank.shift.sdc' \
	  > $(FAULTS)/placed_shift.log 2>&1
	grep -q "FAIL shift: .* register clock pins have no rising clock edge" $(FAULTS)/placed_shift.log
	! $(MAKE) --no-print-directory bank-check-floorplan BANK_CHECK_ODB=$(abspath $(FAULTS))/mob_bank.odb \
	  > $(FAULTS)/floorplan.log 2>&1
	grep -q "FAIL" $(FAULTS)/floorplan.log
	! TOP_ODB=$(abspath $(FAULTS))/sendai_mob.odb TOP_CONFIG=$(TOP_CONFIG) TOP_CHAIN_FILE=$(TOP_WORK)/scan_chains.tsv \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl > $(FAULTS)/top.log 2>&1
	grep -q "TOP FLOORPLAN CHECK FAIL" $(FAULTS)/top.log
	grep -q "FAIL  chain_49_end" $(FAULTS)/top.log
	@echo "check-faults: every own check failed on its damaged input"

# OWN CHECKS AFTER LAYOUT
# The floorplan checks again on both routed databases, and the targets that
# sign-off does not measure (SLVT share, the IR-drop split) from the routed
# databases and the two sign-off reports.
SIGNOFF_REPORTS = build/signoff
TARGET_RUN = TARGET_BANK_ODB=$(BANK_RESULTS)/6_final.odb TARGET_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
  openroad -no_init -exit scripts/check_targets.tcl
.PHONY: check-final check-targets check-targets-fault

check-final:
	$(MAKE) --no-print-directory bank-check-floorplan BANK_CHECK_ODB=$(BANK_RESULTS)/6_final.odb
	TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_CONFIG=$(TOP_CONFIG) TOP_CHAIN_FILE=$(TOP_WORK)/scan_chains_cts.tsv \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl

check-targets:
	TARGET_BANK_REPORT=$(SIGNOFF_REPORTS)/$(BANK_LEVEL)/report.json \
	  TARGET_TOP_REPORT=$(SIGNOFF_REPORTS)/$(TOP_LEVEL)/report.json $(TARGET_RUN)

# The bank's report with its drop raised to 0.6% must fail the split.
check-targets-fault:
	mkdir -p $(FAULTS)
	sed 's/"ir_drop_pct": [0-9][0-9.e+-]*/"ir_drop_pct": 0.6/' $(SIGNOFF_REPORTS)/$(BANK_LEVEL)/report.json \
	  > $(FAULTS)/mob_bank_report.json
	grep -q '"ir_drop_pct": 0.6' $(FAULTS)/mob_bank_report.json
	! TARGET_BANK_REPORT=$(FAULTS)/mob_bank_report.json \
	  TARGET_TOP_REPORT=$(SIGNOFF_REPORTS)/$(TOP_LEVEL)/report.json $(TARGET_RUN) > $(FAULTS)/targets.log 2>&1
	grep -q "FAIL  bank_ir" $(FAULTS)/targets.log
	@echo "check-targets-fault: the target check failed on the raised drop"

# FULL BUILD AND SIGN-OFF
# Outside CI: every level from a clean checkout to GDS, the sign-off command
# on each level, and the own scripts on the routed results. It fails until
# every level gives SIGNOFF PASS and every script passes. The three-way
# design's functional ECO 1 follows its released levels.
ECO_LEVELS = $(if $(filter 3,$(WAYS)),$(ECO1_LEVEL))
.PHONY: signoff signoff-eco1

signoff: bank-views top-eco
	-signoff run signoff/$(BANK_LEVEL).toml -j $(SIGNOFF_CORES)
	-signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -k scan-shift-bank scan-shift-top reset-x flat-timing \
	  bank-clock-spread check-final check-targets
	grep -q '"verdict": "PASS"' $(SIGNOFF_REPORTS)/$(BANK_LEVEL)/report.json
	grep -q '"verdict": "PASS"' $(SIGNOFF_REPORTS)/$(TOP_LEVEL)/report.json
	$(if $(ECO_LEVELS),$(MAKE) --no-print-directory signoff-eco1)

signoff-eco1: eco1-frozen
	-signoff run signoff/$(ECO1_LEVEL).toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -k eco1-checks
	grep -q '"verdict": "PASS"' $(SIGNOFF_REPORTS)/$(ECO1_LEVEL)/report.json

# LAYOUT PICTURES
# The committed pictures of the final layouts (scripts/layout_picture.sh).
.PHONY: pictures
pictures:
	ROUTING=1 scripts/layout_picture.sh $(TOP_ECO_RESULTS)/6_final.odb doc/layout_small$(CONFIG_SUFFIX).png 600 300 \
	  $(abspath $(TOP_BANK_LEF))
	ROUTING=1 scripts/layout_picture.sh $(TOP_ECO_RESULTS)/6_final.odb runs/$(TOP_LEVEL)_routed.png 1400 700 \
	  $(abspath $(TOP_BANK_LEF))
	ROUTING=1 scripts/layout_picture.sh $(BANK_RESULTS)/6_final.odb runs/$(BANK_LEVEL)_routed.png 1000 800

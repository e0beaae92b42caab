# SCAN SHIFT SIMULATION
# Netlists default to the routed results and may be given as .v or .odb.
SCAN_SHIFT_WORK = build/scan_shift$(CONFIG_SUFFIX)
SCAN_SHIFT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
SCAN_SHIFT_BANK_CHAINS ?= $(BANK_WORK)/scan_chains.tsv
SCAN_SHIFT_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
SCAN_SHIFT_TOP_CHAINS ?= $(TOP_WORK)/scan_chains_cts.tsv
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_RUN = python3 scripts/scan_shift.py --seed $(SCAN_SHIFT_SEED) --jobs 2 \
  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_BANK = --block-netlist $(SCAN_SHIFT_BANK_NETLIST) --block-chains $(SCAN_SHIFT_BANK_CHAINS)

.PHONY: scan-shift-bank scan-shift-top scan-shift-fault

scan-shift-bank:
	$(SCAN_SHIFT_RUN) --netlist $(SCAN_SHIFT_BANK_NETLIST) --chains $(SCAN_SHIFT_BANK_CHAINS) \
	  --sdc constraints/mob_bank.shift.sdc --work $(SCAN_SHIFT_WORK)/mob_bank

scan-shift-top:
	$(SCAN_SHIFT_RUN) --netlist $(SCAN_SHIFT_TOP_NETLIST) --chains $(SCAN_SHIFT_TOP_CHAINS) \
	  $(SCAN_SHIFT_BANK) --sdc constraints/sendai_mob.shift.sdc --work $(SCAN_SHIFT_WORK)/sendai_mob

# FAULTS
# Each damaged copy of the bank must fail on chain 2 alone.
SCAN_SHIFT_FAULTS = $(abspath $(SCAN_SHIFT_WORK))/faults

scan-shift-fault:
	tests/faults/damage_scan.sh $(SCAN_SHIFT_BANK_NETLIST) $(SCAN_SHIFT_BANK_CHAINS) $(SCAN_SHIFT_FAULTS)
	for pin in SI SE; do \
	  $(SCAN_SHIFT_RUN) --netlist $(SCAN_SHIFT_FAULTS)/fault_$$pin.v --chains $(SCAN_SHIFT_BANK_CHAINS) \
	    --sdc constraints/mob_bank.shift.sdc --work $(SCAN_SHIFT_FAULTS)/$$pin \
	    > $(SCAN_SHIFT_FAULTS)/$$pin.log; \
	  status=$$?; \
	  cat $(SCAN_SHIFT_FAULTS)/$$pin.log; \
	  [ $$status -ne 0 ] || exit 1; \
	  grep -q "^mob_bank chain 2 .* FAIL (" $(SCAN_SHIFT_FAULTS)/$$pin.log || exit 1; \
	  grep -q "SCAN SHIFT mob_bank FAIL (1 of 6 chains fail)" $(SCAN_SHIFT_FAULTS)/$$pin.log || exit 1; \
	done
	@echo "scan-shift-fault: both damaged netlists failed on chain 2"

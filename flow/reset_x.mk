include flow/mob_bank/files.mk
include flow/sendai_mob/files.mk

RESET_X_DIR = build/reset_x$(CONFIG_SUFFIX)
RESET_X_MODELS = rtl/macros/fakeregfile_32x46.sv tb/models/ICGx1_ASAP7_75t_R.sv
RESET_X_BANK_SOURCES ?= $(addprefix rtl/,$(BANK_RTL)) $(RESET_X_MODELS)
RESET_X_TOP_SOURCES ?= $(addprefix rtl/,$(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL))) $(RESET_X_MODELS)
RESET_X_BANK_RUN ?= $(RESET_X_DIR)/bank
RESET_X_TOP_RUN ?= $(RESET_X_DIR)/top
RESET_X_PLUSARGS ?=

# Icarus reads the RTL as it stands. Its only remarks are the "sorry" notes
# on constant selects in always_comb, which widen a sensitivity list and
# change no result, so they are kept out of the console.
# $(1) run folder, $(2) bench module, $(3) sources
define reset_x_sim
	rm -rf $(1)
	mkdir -p $(1)
	iverilog -g2012 -Wall -Wno-timescale -DMOB_WAYS=$(WAYS) -s $(2) -o $(1)/sim.vvp $(3) tb/$(2).sv > $(1)/compile.log 2>&1 \
	  || { cat $(1)/compile.log; exit 1; }
	grep -v 'sorry: constant selects' $(1)/compile.log || true
	cd $(1) && { timeout 60 vvp -N sim.vvp $(RESET_X_PLUSARGS) > sim.log 2>&1; status=$$?; cat sim.log; exit $$status; }
	grep -q '^RESET X CHECK PASS' $(1)/sim.log
endef

.PHONY: reset-x reset-x-bank reset-x-top reset-x-fault

reset-x: reset-x-bank reset-x-top

reset-x-bank:
	$(call reset_x_sim,$(RESET_X_BANK_RUN),mob_bank_reset_x_tb,$(RESET_X_BANK_SOURCES))

reset-x-top:
	$(call reset_x_sim,$(RESET_X_TOP_RUN),sendai_mob_reset_x_tb,$(RESET_X_TOP_SOURCES))

# CHECK ON DAMAGED RTL
# Each level runs on a copy of one file with one reset term deleted. In the
# top the waiting flop of the retirement check holds X, so ret_ready is X from
# the end of reset. In the bank the valid flops hold X, which shows only when
# the first record reads them, so the check must get past the idle period.
RESET_X_FAULT = $(RESET_X_DIR)/fault

reset-x-fault:
	rm -rf $(RESET_X_FAULT)
	mkdir -p $(RESET_X_FAULT)
	sed '/waiting_q <= 1.b0;/d' rtl/mob_retire_check.sv > $(RESET_X_FAULT)/mob_retire_check.sv
	sed '0,/entry_valid <= 1.b0;/{/entry_valid <= 1.b0;/d}' rtl/mob_bank_entries.sv > $(RESET_X_FAULT)/mob_bank_entries.sv
	test "$$(diff rtl/mob_retire_check.sv $(RESET_X_FAULT)/mob_retire_check.sv | grep -c '^<')" = 1
	test "$$(diff rtl/mob_bank_entries.sv $(RESET_X_FAULT)/mob_bank_entries.sv | grep -c '^<')" = 1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-top RESET_X_TOP_RUN=$(RESET_X_FAULT)/top \
	  RESET_X_TOP_SOURCES='$(subst rtl/mob_retire_check.sv,$(RESET_X_FAULT)/mob_retire_check.sv,$(RESET_X_TOP_SOURCES))' \
	  > $(RESET_X_FAULT)/top.log 2>&1
	grep '^RESET X CHECK FAIL: sendai_mob, .* first ret_ready is unknown' $(RESET_X_FAULT)/top.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-bank RESET_X_BANK_RUN=$(RESET_X_FAULT)/bank \
	  RESET_X_BANK_SOURCES='$(subst rtl/mob_bank_entries.sv,$(RESET_X_FAULT)/mob_bank_entries.sv,$(RESET_X_BANK_SOURCES))' \
	  > $(RESET_X_FAULT)/bank.log 2>&1
	grep '^RESET X CHECK FAIL: mob_bank, .* first rec_accept is unknown' $(RESET_X_FAULT)/bank.log
	@echo "reset-x-fault: the reset X check failed on both damaged copies"

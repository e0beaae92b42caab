# HAND-OFF VIEWS
# Both levels from their final databases: the routed bank and the top's ECO
# variant. Each view is read back once by the tool that a user loads it into.
FLOW_HOME ?= /opt/orfs/flow
HANDOFF = build/handoff$(CONFIG_SUFFIX)
HANDOFF_BANK = $(HANDOFF)/mob_bank
HANDOFF_TOP = $(HANDOFF)/sendai_mob
HANDOFF_WORK = $(HANDOFF)/readback
HANDOFF_FAULT = $(HANDOFF)/fault
HANDOFF_BANK_ODB = $(BANK_RESULTS)/6_final.odb
HANDOFF_TOP_ODB = $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

# The kit's extraction rules hold a single process corner, so one SPEF a
# level serves the slow, fast and typical timing views.
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# LIBRARIES
# The flow's view sets, each with the SRAM's typical-only view. The FF set
# holds the SIMPLE RVT library twice, under a second date, so it is read once.
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_LIBS_slow = $(BANK_LIBS_SLOW)
HANDOFF_LIBS_fast = $(filter-out %_250407.lib.gz,$(BANK_LIBS_FAST))
HANDOFF_LIBS_typical = $(BANK_LIBS_TYPICAL)

# One session a view: $(1) name, then the command. Its exit status is kept
# beside its log, and a log without a verdict line fails the summary.
define handoff_session
	mkdir -p $(HANDOFF_WORK)
	$(2) > $(HANDOFF_WORK)/$(1).log 2>&1; echo $$? > $(HANDOFF_WORK)/$(1).status
	grep -E '^(PASS|FAIL) |^HANDOFF |^(mob_bank|sendai_mob) ' $(HANDOFF_WORK)/$(1).log || true
	test "$$(cat $(HANDOFF_WORK)/$(1).status)" = 0
endef

.PHONY: handoff handoff-run handoff-copy handoff-write handoff-sdc handoff-read handoff-fault

handoff: bank-views top-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-run

handoff-run: handoff-copy handoff-write handoff-sdc pin-order-run
	cp doc/pins_$(BANK_LEVEL).csv $(HANDOFF_BANK)/pins_mob_bank.csv
	cp doc/pins_$(TOP_LEVEL).csv $(HANDOFF_TOP)/pins_sendai_mob.csv
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 -k handoff-read
	@{ echo "# hand-off of sendai_mob and mob_bank, size in bytes and sha256 of each file"; \
	  echo "# from $(HANDOFF_BANK_ODB) $$(sha256sum < $(HANDOFF_BANK_ODB) | cut -d' ' -f1)"; \
	  echo "# from $(HANDOFF_TOP_ODB) $$(sha256sum < $(HANDOFF_TOP_ODB) | cut -d' ' -f1)"; \
	  echo "# one RC corner (kit extraction rules, model 0) serves slow, fast and typical"; \
	  cd $(HANDOFF) && for file in $$(find mob_bank sendai_mob -type f | sort); do \
	    printf '%10d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1) $$file; \
	  done; } > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@for read in $(HANDOFF_READS); do \
	  verdict=$$(grep -h '^HANDOFF .* \(PASS\|FAIL\)$$' $(HANDOFF_WORK)/$$read.log 2>/dev/null | tail -1); \
	  status=$$(cat $(HANDOFF_WORK)/$$read.status 2>/dev/null); \
	  if [ -z "$$verdict" ]; then verdict="no verdict, exit $${status:-none}, FAIL"; \
	  elif [ "$$status" != 0 ]; then verdict="$$verdict, exit $$status, FAIL"; fi; \
	  echo "$$read: $$verdict"; \
	done | tee $(HANDOFF_WORK)/summary.txt
	@! grep -q 'FAIL' $(HANDOFF_WORK)/summary.txt
	@echo "HANDOFF PASS: $(words $(HANDOFF_READS)) views read back"

# COPIES
# Layout, abstract and timing views come as the flow wrote them.
handoff-copy:
	rm -rf $(HANDOFF_BANK) $(HANDOFF_TOP) $(HANDOFF_WORK) $(HANDOFF)/manifest.txt
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_TOP) $(HANDOFF_WORK)
	cp $(BANK_RESULTS)/6_final.gds $(HANDOFF_BANK)/mob_bank.gds
	cp $(BANK_VIEWS)/mob_bank.lef $(HANDOFF_BANK)/mob_bank.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BANK_VIEWS)/mob_bank_$(corner).lib $(HANDOFF_BANK)/;)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF_TOP)/sendai_mob.gds

# NETLISTS AND PARASITICS
# Written from the final databases, one session a level.
HANDOFF_WRITE = HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) openroad -no_init -threads 1 -exit flow/scripts/handoff_write.tcl

handoff-write: handoff-copy
	HANDOFF_ODB=$(HANDOFF_BANK_ODB) HANDOFF_FACTS=$(HANDOFF_WORK)/mob_bank.facts \
	  HANDOFF_NETLIST=$(HANDOFF_BANK)/mob_bank.v HANDOFF_SPEF=$(HANDOFF_BANK)/mob_bank.spef \
	  $(HANDOFF_WRITE) > $(HANDOFF_WORK)/write_mob_bank.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/write_mob_bank.log; exit 1; }
	grep '^handoff write' $(HANDOFF_WORK)/write_mob_bank.log
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_FACTS=$(HANDOFF_WORK)/sendai_mob.facts \
	  HANDOFF_NETLIST=$(HANDOFF_TOP)/sendai_mob.v HANDOFF_SPEF=$(HANDOFF_TOP)/sendai_mob.spef \
	  $(HANDOFF_WRITE) > $(HANDOFF_WORK)/write_sendai_mob.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/write_sendai_mob.log; exit 1; }
	grep '^handoff write' $(HANDOFF_WORK)/write_sendai_mob.log

# CONSTRAINTS
# Each mode's SDC resolved on the routed netlist and its SPEF at the slow
# corner, so that every port budget names its reference register pin.
HANDOFF_SDC_SESSIONS = $(foreach level,mob_bank sendai_mob,$(foreach mode,$(HANDOFF_MODES),$(level)-$(mode)))
HANDOFF_SDC_LIBS_mob_bank = $(HANDOFF_LIBS_slow)
HANDOFF_SDC_LIBS_sendai_mob = $(HANDOFF_LIBS_slow) $(HANDOFF_BANK)/mob_bank_slow.lib

handoff-sdc: handoff-write
	$(foreach session,$(HANDOFF_SDC_SESSIONS),$(call handoff_sdc,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session)))))

define handoff_sdc
	SDC_DESIGN=$(1) SDC_MODE=$(2) SDC_LIBS='$(HANDOFF_SDC_LIBS_$(1))' \
	  SDC_NETLIST=$(HANDOFF)/$(1)/$(1).v SDC_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  SDC_SOURCE=constraints/$(1).$(2).sdc SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
	  sta -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc-$(1)-$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc-$(1)-$(2).log; exit 1; }
	grep '^HANDOFF SDC' $(HANDOFF_WORK)/sdc-$(1)-$(2).log

endef

# READ-BACK
# OpenSTA for each level, mode and corner, KLayout for each GDS and OpenROAD
# for the abstract. The top links each bank to the bank's Liberty view of
# the same corner. Three sessions run at a time, each on one thread.
HANDOFF_TIMING_READS = $(foreach level,mob_bank sendai_mob,$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),timing-$(level)-$(mode)-$(corner))))
HANDOFF_READS = $(HANDOFF_TIMING_READS) gds-mob_bank gds-sendai_mob lef-mob_bank
HANDOFF_READ_TARGETS = $(addprefix handoff-read-,$(HANDOFF_READS))
HANDOFF_TIMING_TARGETS = $(addprefix handoff-read-,$(HANDOFF_TIMING_READS))
HANDOFF_GDS_TARGETS = handoff-read-gds-mob_bank handoff-read-gds-sendai_mob
.PHONY: $(HANDOFF_READ_TARGETS)

handoff-read: $(HANDOFF_READ_TARGETS)

# Each timing read is named timing-LEVEL-MODE-CORNER. The library set of a
# corner must hold 15 standard-cell files and the SRAM.
HANDOFF_LEVEL = $(word 1,$(subst -, ,$*))
HANDOFF_MODE = $(word 2,$(subst -, ,$*))
HANDOFF_CORNER = $(word 3,$(subst -, ,$*))
HANDOFF_LEVEL_LIBS_mob_bank =
HANDOFF_LEVEL_LIBS_sendai_mob = $(HANDOFF_BANK)/mob_bank_$(HANDOFF_CORNER).lib

$(HANDOFF_TIMING_TARGETS): handoff-read-timing-%:
	test $(words $(HANDOFF_LIBS_$(HANDOFF_CORNER))) -eq 16
	$(call handoff_session,timing-$*,READ_DESIGN=$(HANDOFF_LEVEL) READ_MODE=$(HANDOFF_MODE) \
	  READ_CORNER=$(HANDOFF_CORNER) READ_NETLIST=$(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).v \
	  READ_SPEF=$(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).spef \
	  READ_SDC=$(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).$(HANDOFF_MODE).sdc \
	  READ_LIBS='$(HANDOFF_LIBS_$(HANDOFF_CORNER)) $(HANDOFF_LEVEL_LIBS_$(HANDOFF_LEVEL))' \
	  READ_REPORT=$(HANDOFF_WORK)/timing-$*.rpt \
	  sta -no_splash -threads 1 -exit scripts/handoff_read_timing.tcl)

# The kit has no layout for the SRAM, whose cell stays empty in both GDS.
# The banks merged into the top must be the bank handed off.
HANDOFF_SAME_mob_bank =
HANDOFF_SAME_sendai_mob = --same-cell mob_bank=$(HANDOFF_BANK)/mob_bank.gds

$(HANDOFF_GDS_TARGETS): handoff-read-gds-%:
	$(call handoff_session,gds-$*,$(HANDOFF_PYTHON) scripts/handoff_read_gds.py --gds $(HANDOFF)/$*/$*.gds \
	  --facts $(HANDOFF_WORK)/$*.facts --empty-allowed fakeregfile_32x46 $(HANDOFF_SAME_$*))

handoff-read-lef-mob_bank:
	$(call handoff_session,lef-mob_bank,READ_DESIGN=mob_bank READ_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  READ_LEF=$(HANDOFF_BANK)/mob_bank.lef READ_ODB=$(HANDOFF_BANK_ODB) \
	  openroad -no_init -threads 1 -exit scripts/handoff_read_lef.tcl)

# PIN ORDER
# The port tables of both levels, with the edge of every top interface and
# the bank's pins in each placed orientation checked.
.PHONY: pin-order pin-order-run

pin-order: top-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-order-run

pin-order-run:
	PIN_BANK_ODB=$(HANDOFF_BANK_ODB) PIN_TOP_ODB=$(HANDOFF_TOP_ODB) \
	  PIN_BANK_TABLE=doc/pins_$(BANK_LEVEL).csv PIN_TOP_TABLE=doc/pins_$(TOP_LEVEL).csv \
	  openroad -no_init -threads 1 -exit scripts/pin_order.tcl

# CHECKS ON BAD INPUT
# Run after make handoff. Each damaged copy must fail its own read-back with
# the expected message: a SPEF cut short, a SPEF without the clock net, a
# netlist cell with no Liberty view, the abstract without the pin
# parity_error, a GDS cut short, a bank GDS with one shape less than the
# bank merged into the top, the top with l2_ready moved from the east
# edge to the west and bank 5 placed unmirrored in the north row, and the
# committed top SDC, which still sources the port-budget helper, taken for a
# resolved one.
HANDOFF_FAULT_TIMING = READ_DESIGN=mob_bank READ_MODE=func READ_CORNER=slow \
  READ_SDC=$(HANDOFF_BANK)/mob_bank.func.sdc READ_LIBS='$(HANDOFF_LIBS_slow)' \
  READ_REPORT=$(HANDOFF_FAULT)/timing.rpt

handoff-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	head -c $$(( $$(stat -c %s $(HANDOFF_BANK)/mob_bank.spef) / 2 )) $(HANDOFF_BANK)/mob_bank.spef > $(HANDOFF_FAULT)/mob_bank.spef
	! $(HANDOFF_FAULT_TIMING) READ_NETLIST=$(HANDOFF_BANK)/mob_bank.v READ_SPEF=$(HANDOFF_FAULT)/mob_bank.spef \
	  sta -no_splash -threads 1 -exit scripts/handoff_read_timing.tcl > $(HANDOFF_FAULT)/spef.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/spef.log | head -3
	grep -q '^HANDOFF TIMING READ mob_bank func slow FAIL$$' $(HANDOFF_FAULT)/spef.log
	awk '/^\*[0-9]+ clk$$/ { id = $$1 } /^\*D_NET / { skip = ($$2 == "clk" || $$2 == id) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(HANDOFF_BANK)/mob_bank.spef > $(HANDOFF_FAULT)/mob_bank_clk.spef
	test $$(grep -c '^\*D_NET' $(HANDOFF_FAULT)/mob_bank_clk.spef) -eq $$(( $$(grep -c '^\*D_NET' $(HANDOFF_BANK)/mob_bank.spef) - 1 ))
	! $(HANDOFF_FAULT_TIMING) READ_NETLIST=$(HANDOFF_BANK)/mob_bank.v READ_SPEF=$(HANDOFF_FAULT)/mob_bank_clk.spef \
	  sta -no_splash -threads 1 -exit scripts/handoff_read_timing.tcl > $(HANDOFF_FAULT)/spef_net.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/spef_net.log | head -3
	grep -q '^FAIL mob_bank func slow: 1 drivers with loads have no parasitics, first clk$$' $(HANDOFF_FAULT)/spef_net.log
	sed '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_MISSING /' $(HANDOFF_BANK)/mob_bank.v > $(HANDOFF_FAULT)/mob_bank.v
	test $$(grep -c '_MISSING ' $(HANDOFF_FAULT)/mob_bank.v) -eq 1
	! $(HANDOFF_FAULT_TIMING) READ_NETLIST=$(HANDOFF_FAULT)/mob_bank.v READ_SPEF=$(HANDOFF_BANK)/mob_bank.spef \
	  sta -no_splash -threads 1 -exit scripts/handoff_read_timing.tcl > $(HANDOFF_FAULT)/netlist.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/netlist.log | head -3
	grep -q '^FAIL .*module SDFHx1_ASAP7_75t_MISSING not found' $(HANDOFF_FAULT)/netlist.log
	grep -q '^HANDOFF TIMING READ mob_bank func slow FAIL$$' $(HANDOFF_FAULT)/netlist.log
	awk '/^  PIN parity_error$$/ { skip = 1 } !skip { print } skip && /^  END parity_error$$/ { skip = 0 }' \
	  $(HANDOFF_BANK)/mob_bank.lef > $(HANDOFF_FAULT)/mob_bank.lef
	test $$(grep -c '^  PIN ' $(HANDOFF_FAULT)/mob_bank.lef) -eq $$(( $$(grep -c '^  PIN ' $(HANDOFF_BANK)/mob_bank.lef) - 1 ))
	! READ_DESIGN=mob_bank READ_TECH_LEF=$(HANDOFF_TECH_LEF) READ_LEF=$(HANDOFF_FAULT)/mob_bank.lef \
	  READ_ODB=$(HANDOFF_BANK_ODB) openroad -no_init -threads 1 -exit scripts/handoff_read_lef.tcl > $(HANDOFF_FAULT)/lef.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/lef.log
	grep -q '^FAIL  pin_names  1 ports without a pin parity_error' $(HANDOFF_FAULT)/lef.log
	head -c $$(( $$(stat -c %s $(HANDOFF_TOP)/sendai_mob.gds) / 2 )) $(HANDOFF_TOP)/sendai_mob.gds > $(HANDOFF_FAULT)/sendai_mob.gds
	! $(HANDOFF_PYTHON) scripts/handoff_read_gds.py --gds $(HANDOFF_FAULT)/sendai_mob.gds \
	  --facts $(HANDOFF_WORK)/sendai_mob.facts --empty-allowed fakeregfile_32x46 > $(HANDOFF_FAULT)/gds.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/gds.log
	grep -q '^HANDOFF GDS READ sendai_mob FAIL$$' $(HANDOFF_FAULT)/gds.log
	$(HANDOFF_PYTHON) tests/faults/damage_gds.py $(HANDOFF_BANK)/mob_bank.gds mob_bank $(HANDOFF_FAULT)/mob_bank.gds
	! $(HANDOFF_PYTHON) scripts/handoff_read_gds.py --gds $(HANDOFF_TOP)/sendai_mob.gds \
	  --facts $(HANDOFF_WORK)/sendai_mob.facts --empty-allowed fakeregfile_32x46 \
	  --same-cell mob_bank=$(HANDOFF_FAULT)/mob_bank.gds > $(HANDOFF_FAULT)/gds_same.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/gds_same.log
	grep -q '^FAIL  same mob_bank ' $(HANDOFF_FAULT)/gds_same.log
	GOOD_ODB=$(HANDOFF_TOP_ODB) BAD_ODB=$(abspath $(HANDOFF_FAULT))/sendai_mob.odb \
	  openroad -no_init -threads 1 -exit tests/faults/damage_pins.tcl > $(HANDOFF_FAULT)/damage_pins.log 2>&1
	! PIN_BANK_ODB=$(HANDOFF_BANK_ODB) PIN_TOP_ODB=$(abspath $(HANDOFF_FAULT))/sendai_mob.odb \
	  PIN_BANK_TABLE=$(HANDOFF_FAULT)/pins_mob_bank.csv PIN_TOP_TABLE=$(HANDOFF_FAULT)/pins_sendai_mob.csv \
	  openroad -no_init -threads 1 -exit scripts/pin_order.tcl > $(HANDOFF_FAULT)/pins.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/pins.log
	grep -q '^FAIL  top_edges .*l2_ready (L2 agent) on W, stated E' $(HANDOFF_FAULT)/pins.log
	grep -q '^FAIL  bank_facing  $(if $(filter 3,$(WAYS)),288,298) placed pins not facing the spine .*g_bank.5.\.u_bank (R0) on N, spine S' $(HANDOFF_FAULT)/pins.log
	! SDC_DESIGN=sendai_mob SDC_MODE=func SDC_OUT=constraints/sendai_mob.func.sdc \
	  sta -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_FAULT)/sdc.log 2>&1
	grep '^FAIL ' $(HANDOFF_FAULT)/sdc.log
	grep -q '^FAIL sendai_mob func: the SDC sources another file$$' $(HANDOFF_FAULT)/sdc.log
	@echo "handoff-fault: every damaged view failed its read-back"

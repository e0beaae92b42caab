# FUNCTIONAL ECO 1
# CNT_FULL on the released three-way top, as level sendai_mob_eco1. The RTL
# and bench changes are patches in eco/, applied to copies under
# build/sendai_mob_eco1/src; rtl/ and tb/ stay as released.
ECO1_LEVEL = sendai_mob_eco1
ECO1_DIR = build/sendai_mob_eco1
ECO1_SOURCES = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco1-sources

# The copies are rewritten only where their content changes.
eco1-sources:
	rm -rf $(ECO1_SOURCES).new
	mkdir -p $(ECO1_SOURCES).new
	cp -r rtl tb $(ECO1_SOURCES).new/
	for patch in $(ECO1_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO1_SOURCES).new < $$patch || exit 1; \
	done
	mkdir -p $(ECO1_SOURCES)
	rsync -rc --delete $(ECO1_SOURCES).new/ $(ECO1_SOURCES)/
	rm -rf $(ECO1_SOURCES).new

# SYNTHESIS
# The patched RTL through the released top's own synthesis and settings.
# Its netlist is the ECO's reference: sign-off's equiv compares against it.
ECO1_WORK = $(abspath $(ECO1_DIR))
ECO1_KEYS = $(ECO1_WORK)/keys
ECO1_SYNTH_RESULTS = $(ECO1_WORK)/results/asap7/sendai_mob/base
ECO1_RTL = $(addprefix $(ECO1_SOURCES)/rtl/,$(TOP_RTL))
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(ECO1_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' MOB_WAYS=$(WAYS) \
  VERILOG_FILES='$(abspath $(ECO1_RTL))' \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
  TOP_BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW_LIB)) \
  TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB))
ECO1_SYNTH_INPUTS = $(ECO1_RTL) flow/sendai_mob/files.mk $(TOP_CONFIG) flow/scripts/synth.tcl \
  constraints/sendai_mob.flow.sdc constraints/sendai_mob.func.sdc $(TOP_BANK_SLOW_LIB)

.PHONY: eco1-synth

eco1-synth: eco1-sources bank-views
	@test $(WAYS) = 3 || { echo "functional ECO 1 is made on the three-way design only"; exit 1; }
	$(TOP_STAGE) $(ECO1_KEYS)/synth.key $(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
	  '$(ECO1_SYNTH_INPUTS)' '$(TOP_SETTINGS)' \
	  $(ECO1_ORFS) do-yosys

# ECO
# From the released top's routed database (make top-eco): the pins whose
# logic changed (eco_diff.tcl), the patched netlist's cones behind them
# (eco_cones.py), the patch with placement, clock, scan and routing
# (eco_patch.tcl), then the released ECO round (flow/sendai_mob/eco.tcl) on
# its extracted wires for slew, setup and hold, and the flow's report and GDS.
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/sendai_mob/eco1
ECO1_DIFF = $(ECO1_WORK)/diff
ECO1_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LAYOUT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_LAYOUT_CONFIG)) WORK_HOME=$(ECO1_WORK) FLOW_VARIANT=eco1 \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' MOB_WAYS=$(WAYS) \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
  TOP_BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW_LIB)) \
  TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) \
  TOP_BANK_GDS=$(abspath $(TOP_BANK_GDS)) \
  TOP_OUTLINE=$(TOP_OUTLINE)
ECO1_INPUTS = $(TOP_KEYS)/eco.key $(ECO1_KEYS)/synth.key \
  flow/sendai_mob_eco1/eco_diff.tcl flow/sendai_mob_eco1/eco_cones.py flow/sendai_mob_eco1/eco_patch.tcl \
  flow/sendai_mob_eco1/eco_remove.tcl \
  flow/sendai_mob/eco.tcl flow/sendai_mob/eco_extract.tcl \
  constraints/sendai_mob.flow.sdc constraints/sendai_mob.func.sdc
ECO1_CHAINS = $(ECO1_WORK)/scan_chains_eco1.tsv

.PHONY: eco1 eco1-run

eco1: eco1-synth top-eco
	$(TOP_STAGE) $(ECO1_KEYS)/eco.key $(ECO1_RESULTS)/6_final.gds \
	  '$(ECO1_INPUTS)' '$(TOP_SETTINGS)' \
	  $(MAKE) --no-print-directory eco1-run

eco1-run:
	rm -rf $(ECO1_RESULTS) $(ECO1_DIFF)
	mkdir -p $(ECO1_RESULTS) $(ECO1_DIFF)
	ECO_LOGIC_LIBS="$(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,L R SL,$(ECO1_NLDM)/asap7sc7p5t_$(kind)_$(vt)VT_SS_*.lib.gz)))" \
	  ECO_BOX_LIBS="$(wildcard $(foreach vt,L R SL,$(ECO1_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)) $(TOP_BANK_SLOW_LIB)" \
	  ECO_OLD_NETLIST=$(TOP_RESULTS)/1_2_yosys.v ECO_NEW_NETLIST=$(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
	  ECO_DIFF_DIR=$(ECO1_DIFF) yosys -q -c flow/sendai_mob_eco1/eco_diff.tcl
	python3 flow/sendai_mob_eco1/eco_cones.py --released $(ECO1_DIFF)/released.json \
	  --patched $(ECO1_DIFF)/patched.json --status $(ECO1_DIFF)/equiv_status.txt \
	  --table $(ECO1_DIFF)/eco_patch.tsv | tee $(ECO1_DIFF)/eco_cones.txt
	cp $(TOP_ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco1_start.odb
	echo "# The functional patch needs no timing (flow/sendai_mob_eco1/eco_patch.tcl)." \
	  > $(ECO1_RESULTS)/6_eco1_start.sdc
	ECO1_TABLE=$(ECO1_DIFF)/eco_patch.tsv ECO1_REMOVED=$(ECO1_WORK)/eco1_removed.txt \
	  ECO1_CHAINS_IN=$(TOP_WORK)/scan_chains_cts.tsv ECO1_CHAINS_OUT=$(ECO1_CHAINS) \
	  $(ECO1_LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/sendai_mob_eco1/eco_patch.tcl)
	echo "# The ECO reads the flow's SDC after the extracted wires (flow/sendai_mob/eco.tcl)." \
	  > $(ECO1_RESULTS)/6_eco_start.sdc
	EXTRACT_ODB=$(ECO1_RESULTS)/6_eco_start.odb EXTRACT_SPEF=$(ECO1_RESULTS)/6_eco_start.spef \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_init -threads $(TOP_CORES) -exit flow/sendai_mob/eco_extract.tcl
	$(ECO1_LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/sendai_mob/eco.tcl)
	ECO1_REMOVED=$(ECO1_WORK)/eco1_removed.txt \
	  $(ECO1_LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/sendai_mob_eco1/eco_remove.tcl)
	$(ECO1_LAYOUT_ORFS) do-6_report do-gds

# The frozen table's exceptions from the ECO's records and the repair
# round's list (repair_round.txt). Sign-off's rebuilt check holds the
# committed copy to this one.
.PHONY: eco1-frozen
eco1-frozen: eco1
	python3 flow/sendai_mob_eco1/frozen_except.py --removed $(ECO1_WORK)/eco1_removed.txt \
	  --table $(ECO1_DIFF)/eco_patch.tsv --round flow/sendai_mob_eco1/repair_round.txt \
	  --out $(ECO1_WORK)/sendai_mob_eco1.frozen.toml

# OWN CHECKS OF THE ECO
# The released levels' own scripts, pointed at the ECO's results: scan shift
# through its lengthened chains, reset simulation of the patched RTL, flat
# timing and bank clock pins with the released bank, the floorplan checks
# and the targets that sign-off does not measure.
ECO1_SIGNOFF = build/signoff/$(ECO1_LEVEL)
ECO1_SUB = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
.PHONY: eco1-checks eco1-scan-shift eco1-reset-x eco1-flat-timing eco1-bank-clock-spread \
  eco1-check-final eco1-check-targets eco1-handoff eco1-handoff-run eco1-handoff-fault

eco1-checks: eco1-scan-shift eco1-reset-x eco1-flat-timing eco1-bank-clock-spread \
  eco1-check-final eco1-check-targets

eco1-scan-shift:
	$(ECO1_SUB) scan-shift-top SCAN_SHIFT_WORK=build/scan_shift_eco1 \
	  SCAN_SHIFT_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_SHIFT_TOP_CHAINS=$(ECO1_CHAINS)

eco1-reset-x: eco1-sources
	$(ECO1_SUB) reset-x-top RESET_X_DIR=build/reset_x_eco1 \
	  RESET_X_TOP_SOURCES='$(addprefix $(ECO1_SOURCES)/rtl/,$(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL))) $(RESET_X_MODELS)'

eco1-flat-timing:
	$(ECO1_SUB) flat-timing FLAT_WORK=build/flat_timing_eco1 \
	  FLAT_TOP_NETLIST=$(ECO1_SIGNOFF)/layout/final.v \
	  FLAT_TOP_SPEF_slow=$(ECO1_SIGNOFF)/parasitics/SS.spef FLAT_TOP_SPEF_fast=$(ECO1_SIGNOFF)/parasitics/FF.spef

eco1-bank-clock-spread:
	$(ECO1_SUB) bank-clock-spread SPREAD_WORK=build/bank_clock_spread_eco1 \
	  SPREAD_NETLIST=$(ECO1_SIGNOFF)/layout/final.v SPREAD_SPEF_SS=$(ECO1_SIGNOFF)/parasitics/SS.spef \
	  SPREAD_SPEF_TT=$(ECO1_SIGNOFF)/parasitics/TT.spef SPREAD_SPEF_FF=$(ECO1_SIGNOFF)/parasitics/FF.spef

eco1-check-final:
	TOP_ODB=$(ECO1_RESULTS)/6_final.odb TOP_CONFIG=$(TOP_CONFIG) TOP_CHAIN_FILE=$(ECO1_CHAINS) \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl

eco1-check-targets:
	TARGET_BANK_REPORT=$(SIGNOFF_REPORTS)/$(BANK_LEVEL)/report.json TARGET_TOP_REPORT=$(ECO1_SIGNOFF)/report.json \
	  TARGET_BANK_ODB=$(BANK_RESULTS)/6_final.odb TARGET_TOP_ODB=$(ECO1_RESULTS)/6_final.odb \
	  openroad -no_init -exit scripts/check_targets.tcl

# HAND-OFF
# The released bank's views with the ECO's top, read back as in make handoff.
ECO1_HANDOFF = HANDOFF=build/handoff_eco1 TOP_ECO_RESULTS=$(ECO1_RESULTS)

eco1-handoff: bank-views eco1
	$(ECO1_SUB) handoff-run $(ECO1_HANDOFF)

eco1-handoff-fault:
	$(ECO1_SUB) handoff-fault $(ECO1_HANDOFF)

# PICTURE
# The ECO's routed top with every cell that the ECO added in red.
.PHONY: eco1-picture
eco1-picture:
	ECO1_ODB=$(ECO1_RESULTS)/6_final.odb ECO1_START_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
	  ECO1_MARKS=$(ECO1_WORK)/new_cells.txt openroad -no_init -exit flow/sendai_mob_eco1/new_cells.tcl
	MARKS=$(ECO1_WORK)/new_cells.txt ROUTING=1 scripts/layout_picture.sh $(ECO1_RESULTS)/6_final.odb \
	  runs/$(ECO1_LEVEL)_routed.png 1400 700 $(abspath $(TOP_BANK_LEF))

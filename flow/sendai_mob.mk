include flow/sendai_mob/files.mk

TOP_BUILD_DIR ?= build/$(TOP_LEVEL)

TOP_CONFIG = flow/sendai_mob/config.mk
TOP_WORK = $(abspath $(TOP_BUILD_DIR))
TOP_RESULTS = $(TOP_WORK)/results/asap7/sendai_mob/base
TOP_KEYS = $(TOP_WORK)/keys
TOP_OUTLINE = $(TOP_WORK)/outline.mk
TOP_CORES = 10

# BANK VIEWS
# The bank flow's abstract and its budget views (flow/scripts/budget_views.py):
# the top's flow is timed against the bank's port budgets, not against the
# bank's real timing, so that the top's side meets its share of every bank
# path. Sign-off, flat timing and the hand-off read the real views.
TOP_BANK_VIEWS ?= build/$(BANK_LEVEL)/views
TOP_BANK_LEF ?= $(TOP_BANK_VIEWS)/mob_bank.lef
TOP_BANK_SLOW_LIB ?= $(TOP_BANK_VIEWS)/mob_bank_budget_slow.lib
TOP_BANK_FAST_LIB ?= $(TOP_BANK_VIEWS)/mob_bank_budget_fast.lib
TOP_BANK_GDS ?= build/$(BANK_LEVEL)/results/asap7/mob_bank/base/6_final.gds

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' MOB_WAYS=$(WAYS) \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
  TOP_BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW_LIB)) \
  TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) \
  TOP_OUTLINE=$(TOP_OUTLINE)
TOP_STAGE = flow/scripts/stage.sh
TOP_SETTINGS = $(TOP_DONT_USE) $(TOP_CORES) WAYS=$(WAYS)

# STAGE INPUTS
TOP_SYNTH_INPUTS = $(addprefix rtl/,$(TOP_RTL)) flow/sendai_mob/files.mk \
  $(TOP_CONFIG) flow/scripts/synth.tcl constraints/sendai_mob.flow.sdc \
  constraints/sendai_mob.func.sdc $(TOP_BANK_SLOW_LIB)
TOP_FLOORPLAN_INPUTS = $(TOP_KEYS)/synth.key $(TOP_OUTLINE) \
  flow/sendai_mob/outline.tcl flow/sendai_mob/floorplan.tcl flow/sendai_mob/pins.tcl \
  flow/sendai_mob/macros.tcl flow/sendai_mob/pdn.tcl flow/sendai_mob/bumps.tcl \
  flow/sendai_mob/layer_rc.tcl flow/scripts/scan_replace.tcl \
  $(TOP_BANK_LEF) $(TOP_BANK_FAST_LIB)
TOP_PLACE_INPUTS = $(TOP_KEYS)/floorplan.key flow/sendai_mob/place.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/report_placed.tcl

# STAGES
.PHONY: top-synth top-floorplan top-place top-floorplan-check

# The bank's views come first: the top's synthesis reads its slow Liberty.
top-synth: bank-views
	$(TOP_STAGE) $(TOP_KEYS)/synth.key $(TOP_RESULTS)/1_synth.odb \
	  '$(TOP_SYNTH_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_ORFS) do-yosys do-1_synth

# The outline is derived from the bank's abstract first, so the die follows
# the bank whenever its outline changes.
top-floorplan: top-synth
	mkdir -p $(TOP_WORK)
	tclsh flow/sendai_mob/outline.tcl $(TOP_BANK_LEF) $(TOP_OUTLINE)
	$(TOP_STAGE) $(TOP_KEYS)/floorplan.key $(TOP_RESULTS)/2_floorplan.odb \
	  '$(TOP_FLOORPLAN_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_KEYS)/place.key $(TOP_RESULTS)/3_place.odb \
	  '$(TOP_PLACE_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_ORFS) do-place

# LAYOUT STAGES
# As in the bank, the tree, routing and GDS read layout.mk, which adds their
# settings to the placement configuration.
TOP_LAYOUT_CONFIG = flow/sendai_mob/layout.mk
TOP_LAYOUT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_LAYOUT_CONFIG)) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' MOB_WAYS=$(WAYS) \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
  TOP_BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW_LIB)) \
  TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) \
  TOP_BANK_GDS=$(abspath $(TOP_BANK_GDS)) \
  TOP_OUTLINE=$(TOP_OUTLINE)
TOP_CTS_INPUTS = $(TOP_KEYS)/place.key $(TOP_LAYOUT_CONFIG) \
  flow/scripts/cts_pre.tcl flow/sendai_mob/cts_pre.tcl flow/scripts/cts_post.tcl flow/sendai_mob/cts_post.tcl \
  flow/scripts/scan_order.tcl constraints/sendai_mob.flow.sdc
TOP_GRT_INPUTS = $(TOP_KEYS)/cts.key
TOP_ROUTE_INPUTS = $(TOP_KEYS)/grt.key
TOP_FINAL_INPUTS = $(TOP_KEYS)/route.key $(TOP_BANK_GDS)

.PHONY: top-cts top-grt top-route top-final

top-cts: top-place
	$(TOP_STAGE) $(TOP_KEYS)/cts.key $(TOP_RESULTS)/4_cts.odb \
	  '$(TOP_CTS_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_LAYOUT_ORFS) do-cts

top-grt: top-cts
	$(TOP_STAGE) $(TOP_KEYS)/grt.key $(TOP_RESULTS)/5_1_grt.odb \
	  '$(TOP_GRT_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_LAYOUT_ORFS) do-grt

top-route: top-grt
	$(TOP_STAGE) $(TOP_KEYS)/route.key $(TOP_RESULTS)/5_route.odb \
	  '$(TOP_ROUTE_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route bank-final
	$(TOP_STAGE) $(TOP_KEYS)/final.key $(TOP_RESULTS)/6_final.gds \
	  '$(TOP_FINAL_INPUTS)' '$(TOP_SETTINGS)' \
	  $(TOP_LAYOUT_ORFS) do-finish do-gds

# ECO
# A scripted round on the routed top (eco.tcl) for the last misses of its
# sign-off run, written as the flow variant eco, whose report and GDS stages
# then run as usual. Sign-off reads the variant's results.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sendai_mob/eco
TOP_ECO_INPUTS = $(TOP_KEYS)/final.key flow/sendai_mob/eco.tcl flow/sendai_mob/eco_extract.tcl \
  constraints/sendai_mob.flow.sdc constraints/sendai_mob.func.sdc
.PHONY: top-eco top-eco-run

top-eco: top-final
	$(TOP_STAGE) $(TOP_KEYS)/eco.key $(TOP_ECO_RESULTS)/6_final.gds \
	  '$(TOP_ECO_INPUTS)' '$(TOP_SETTINGS)' \
	  $(MAKE) --no-print-directory top-eco-run

top-eco-run:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_start.odb
	echo "# The ECO reads the flow's SDC after the extracted wires (flow/sendai_mob/eco.tcl)." \
	  > $(TOP_ECO_RESULTS)/6_eco_start.sdc
	EXTRACT_ODB=$(TOP_ECO_RESULTS)/6_eco_start.odb EXTRACT_SPEF=$(TOP_ECO_RESULTS)/6_eco_start.spef \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_init -threads $(TOP_CORES) -exit flow/sendai_mob/eco_extract.tcl
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/sendai_mob/eco.tcl)
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Clock arrivals, tree shape and hold endpoints and buffers by path class on
# the tree stage's database (scripts/clock_plan_report.tcl).
TOP_CLOCK_REPORT_STAGE ?= 4_cts
.PHONY: top-clock-report
top-clock-report: top-cts
	$(TOP_LAYOUT_ORFS) REPORT_ODB=$(TOP_CLOCK_REPORT_STAGE).odb REPORT_SDC=$(TOP_CLOCK_REPORT_STAGE).sdc \
	  run RUN_SCRIPT=$(abspath scripts/clock_plan_report.tcl) | tee $(TOP_WORK)/clock_plan_report.txt

top-floorplan-check: top-place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_CONFIG=$(TOP_CONFIG) TOP_CHAIN_FILE=$(TOP_WORK)/scan_chains.tsv \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl

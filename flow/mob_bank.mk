BANK_BUILD_DIR ?= build/$(BANK_LEVEL)
FLOW_HOME ?= /opt/orfs/flow

include flow/mob_bank/files.mk

BANK_CONFIG = flow/mob_bank/config.mk
BANK_WORK = $(abspath $(BANK_BUILD_DIR))
BANK_RESULTS = $(BANK_WORK)/results/asap7/mob_bank/base
BANK_KEYS = $(BANK_WORK)/keys
BANK_CORES = 8

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 has no scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(BANK_WORK) \
  NUM_CORES=$(BANK_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)' MOB_WAYS=$(WAYS)
BANK_STAGE = flow/scripts/stage.sh
BANK_SETTINGS = $(BANK_DONT_USE) $(BANK_CORES) WAYS=$(WAYS)

# STAGE INPUTS
BANK_SYNTH_INPUTS = $(addprefix rtl/,$(BANK_RTL)) flow/mob_bank/files.mk \
  $(BANK_CONFIG) flow/scripts/synth.tcl constraints/mob_bank.func.sdc \
  constraints/mob_bank.budgets.tcl
BANK_FLOORPLAN_INPUTS = $(BANK_KEYS)/synth.key flow/mob_bank/pins.tcl \
  flow/mob_bank/macros.tcl flow/mob_bank/pdn.tcl flow/mob_bank/sram_vias.tcl \
  flow/scripts/scan_replace.tcl
BANK_PLACE_INPUTS = $(BANK_KEYS)/floorplan.key flow/scripts/scan_stitch.tcl \
  flow/scripts/repair_placed.tcl flow/scripts/report_placed.tcl

# STAGES
.PHONY: bank-synth bank-floorplan bank-place

bank-synth:
	$(BANK_STAGE) $(BANK_KEYS)/synth.key $(BANK_RESULTS)/1_synth.odb \
	  '$(BANK_SYNTH_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_ORFS) do-yosys do-1_synth

bank-floorplan: bank-synth
	$(BANK_STAGE) $(BANK_KEYS)/floorplan.key $(BANK_RESULTS)/2_floorplan.odb \
	  '$(BANK_FLOORPLAN_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_ORFS) do-floorplan

bank-place: bank-floorplan
	$(BANK_STAGE) $(BANK_KEYS)/place.key $(BANK_RESULTS)/3_place.odb \
	  '$(BANK_PLACE_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_ORFS) do-place

# LAYOUT STAGES
# The tree, routing and GDS read layout.mk, which adds their settings to the
# placement configuration, so a layout setting never reruns synthesis.
BANK_LAYOUT_CONFIG = flow/mob_bank/layout.mk
BANK_LAYOUT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(BANK_LAYOUT_CONFIG)) WORK_HOME=$(BANK_WORK) \
  NUM_CORES=$(BANK_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)' MOB_WAYS=$(WAYS)
BANK_CTS_INPUTS = $(BANK_KEYS)/place.key $(BANK_LAYOUT_CONFIG) \
  flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl constraints/mob_bank.func.sdc \
  constraints/mob_bank.budgets.tcl
BANK_GRT_INPUTS = $(BANK_KEYS)/cts.key
BANK_ROUTE_INPUTS = $(BANK_KEYS)/grt.key
BANK_FINAL_INPUTS = $(BANK_KEYS)/route.key

.PHONY: bank-cts bank-grt bank-route bank-final

bank-cts: bank-place
	$(BANK_STAGE) $(BANK_KEYS)/cts.key $(BANK_RESULTS)/4_cts.odb \
	  '$(BANK_CTS_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_LAYOUT_ORFS) do-cts

bank-grt: bank-cts
	$(BANK_STAGE) $(BANK_KEYS)/grt.key $(BANK_RESULTS)/5_1_grt.odb \
	  '$(BANK_GRT_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_LAYOUT_ORFS) do-grt

bank-route: bank-grt
	$(BANK_STAGE) $(BANK_KEYS)/route.key $(BANK_RESULTS)/5_route.odb \
	  '$(BANK_ROUTE_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

bank-final: bank-route
	$(BANK_STAGE) $(BANK_KEYS)/final.key $(BANK_RESULTS)/6_final.gds \
	  '$(BANK_FINAL_INPUTS)' '$(BANK_SETTINGS)' \
	  $(BANK_LAYOUT_ORFS) do-finish do-gds

# CHECKS
# BANK_CHECK_ODB may name another database, such as a damaged copy.
BANK_CHECK_ODB ?= $(BANK_RESULTS)/3_place.odb
BANK_CHECK_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
BANK_CHECK_MODES = func constraints/mob_bank.func.sdc shift constraints/mob_bank.shift.sdc

.PHONY: bank-check bank-check-placed bank-check-floorplan

bank-check: bank-check-placed bank-check-floorplan

bank-check-placed: bank-place
	CHECK_ODB=$(BANK_CHECK_ODB) CHECK_LIBS='$(BANK_CHECK_LIBS)' \
	  CHECK_MODES='$(BANK_CHECK_MODES)' \
	  openroad -no_init -threads $(BANK_CORES) -exit flow/scripts/check_placed.tcl

bank-check-floorplan: bank-place
	CHECK_DESIGN=mob_bank CHECK_ODB=$(BANK_CHECK_ODB) CHECK_CONFIG=$(BANK_CONFIG) \
	  CHECK_CHAINS=$(BANK_WORK)/scan_chains.tsv \
	  openroad -no_init -threads $(BANK_CORES) -exit scripts/check_floorplan.tcl

# VIEWS
# The abstract and one timing view a corner, each in its own session, from the
# routed bank and its extracted parasitics. The budget views of the slow and
# fast corner are made from them for the top's flow (flow/scripts/budget_views.py);
# sign-off and the hand-off read the real views. CI sets BANK_VIEW_STAGE to place,
# which takes them from the placed bank with estimated parasitics.
BANK_VIEWS = $(BANK_WORK)/views
BANK_VIEW_STAGE ?= final
BANK_VIEW_SOURCE = $(BANK_RESULTS)/$(if $(filter place,$(BANK_VIEW_STAGE)),3_place.odb,6_final.odb)
BANK_VIEW_SPEF = $(if $(filter place,$(BANK_VIEW_STAGE)),,$(BANK_RESULTS)/6_final.spef)
BANK_LIBS_SLOW = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
BANK_LIBS_FAST = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
BANK_LIBS_TYPICAL = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
BANK_VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_ODB=$(BANK_VIEW_SOURCE) \
  VIEW_SPEF=$(BANK_VIEW_SPEF) VIEW_SDC=constraints/mob_bank.func.sdc VIEW_NAME=mob_bank

.PHONY: bank-views bank-views-run
BANK_VIEW_INPUTS = $(BANK_KEYS)/$(BANK_VIEW_STAGE).key flow/scripts/write_views.tcl \
  flow/scripts/budget_views.py constraints/mob_bank.func.sdc constraints/mob_bank.budgets.tcl

bank-views:
	$(MAKE) --no-print-directory bank-$(BANK_VIEW_STAGE)
	$(BANK_STAGE) $(BANK_KEYS)/views.key $(BANK_VIEWS)/mob_bank_typical.lib \
	  '$(BANK_VIEW_INPUTS)' '$(BANK_VIEW_SOURCE) $(BANK_VIEW_SPEF)' \
	  $(MAKE) --no-print-directory bank-views-run BANK_VIEW_STAGE=$(BANK_VIEW_STAGE)

bank-views-run:
	mkdir -p $(BANK_VIEWS)
	$(BANK_VIEW_RUN) VIEW_LIBS='$(BANK_LIBS_SLOW)' VIEW_LIB=$(BANK_VIEWS)/mob_bank_slow.lib \
	  VIEW_MEAN=$(BANK_VIEWS)/mob_bank_slow.mean \
	  VIEW_LEF=$(BANK_VIEWS)/mob_bank.lef openroad -no_init -exit flow/scripts/write_views.tcl
	$(BANK_VIEW_RUN) VIEW_LIBS='$(BANK_LIBS_FAST)' VIEW_LIB=$(BANK_VIEWS)/mob_bank_fast.lib \
	  VIEW_MEAN=$(BANK_VIEWS)/mob_bank_fast.mean \
	  openroad -no_init -exit flow/scripts/write_views.tcl
	python3 flow/scripts/budget_views.py $(BANK_VIEWS)/mob_bank_slow.lib $(BANK_VIEWS)/mob_bank_slow.mean \
	  constraints/mob_bank.budgets.tcl constraints/mob_bank.func.sdc $(BANK_VIEWS)/mob_bank_budget_slow.lib late
	python3 flow/scripts/budget_views.py $(BANK_VIEWS)/mob_bank_fast.lib $(BANK_VIEWS)/mob_bank_fast.mean \
	  constraints/mob_bank.budgets.tcl constraints/mob_bank.func.sdc $(BANK_VIEWS)/mob_bank_budget_fast.lib early
	$(BANK_VIEW_RUN) VIEW_LIBS='$(BANK_LIBS_TYPICAL)' VIEW_LIB=$(BANK_VIEWS)/mob_bank_typical.lib \
	  openroad -no_init -exit flow/scripts/write_views.tcl

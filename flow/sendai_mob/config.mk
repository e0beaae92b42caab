PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(PROJECT_ROOT)/flow/sendai_mob
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = sendai_mob
export DESIGN_NICKNAME = sendai_mob
export MOB_WAYS ?= 3

include $(TOP_FLOW)/files.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_RTL))
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(TOP_CONSTRAINTS)/sendai_mob.flow.sdc

# LIBRARIES
# The bank is a hardened block here, read from its abstract and its Liberty
# views. TOP_BANK_LEF and the two views are given by flow/sendai_mob.mk.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_BANK_SLOW_LIB)

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_FAST_LIB)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# SYNTHESIS
export SYNTH_SCRIPT = $(SHARED_FLOW)/synth.tcl
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDER_MAP_FILE =

# FLOORPLAN
# The die, the bank rows and the keep-out are derived from the bank outline
# by outline.tcl, which writes TOP_OUTLINE before the floorplan stage.
ifneq ($(wildcard $(TOP_OUTLINE)),)
include $(TOP_OUTLINE)
endif

export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = *sync_stage1_reg*
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Supply pairs: M5 and M7 in the spine and channels, M6 over the banks' M5
# supply pins, and M8 and M9 with one bump column or row for each pair.
export TOP_CORE_STRAP_PITCH = 10.8
export TOP_BANK_STRAP_PITCH = 5.4
export TOP_BUMP_PITCH = 25

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SHARED_FLOW)/report_placed.tcl

# Five clk chains and the pclk chain, on scan_in and scan_out 48 to 53.
export SCAN_CHAINS = clk 5 48 pclk 1 53
export SCAN_MAX_LENGTH = 500
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_INVERTER = INVx2_ASAP7_75t_L
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv

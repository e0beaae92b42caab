PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW := $(PROJECT_ROOT)/flow/mob_bank
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = mob_bank
export DESIGN_NICKNAME = mob_bank
export MOB_WAYS ?= 3

include $(BANK_FLOW)/files.mk
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/,$(BANK_RTL))
export BANK_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(BANK_CONSTRAINTS)/mob_bank.func.sdc

# LIBRARIES
# LVT comes first, so flops, taps and tie cells are LVT. RVT stays for the
# clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(SHARED_FLOW)/synth.tcl
export SYNTH_KEEP_MODULES = mob_bank_alloc* mob_bank_lookup* mob_bank_entries* mob_sram_32x46*
# SLVT is left to timing repair, which keeps it to the critical paths.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline of each configuration is fixed from its first synthesis at 54%
# utilization (doc/plan.rst, Floorplan).
ifeq ($(MOB_WAYS),4)
export DIE_AREA = 0 0 95.040 78.030
export CORE_AREA = 0.540 0.540 94.500 76.950
else
export DIE_AREA = 0 0 84.510 67.500
export CORE_AREA = 0.540 0.540 83.970 66.420
endif
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW)/sram_vias.tcl
export MAX_ROUTING_LAYER = M5

export BANK_STRAP_PITCH = 2.7
export BANK_STRAP_OFFSET = 1.35
export BANK_STRAP_WIDTH = 0.216
export BANK_STRAP_SPACING = 0.072

# PLACEMENT
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 6 0
export SCAN_MAX_LENGTH = 500
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_INVERTER = INVx2_ASAP7_75t_L
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv
export POST_RESIZE_TCL = $(SHARED_FLOW)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SHARED_FLOW)/report_placed.tcl

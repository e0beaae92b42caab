# CONFIGURATION
# WAYS selects the configuration: 3 is the released design, 4 the 32-SRAM
# derivative. The derivative's levels, build folders and reports carry the
# suffix _w4, and its RTL is read with MOB_WAYS defined (rtl/mob_pkg.sv).
WAYS ?= 3
ifeq ($(filter 3 4,$(WAYS)),)
$(error WAYS must be 3 or 4)
endif
CONFIG_SUFFIX = $(if $(filter 3,$(WAYS)),,_w$(WAYS))
BANK_LEVEL = mob_bank$(CONFIG_SUFFIX)
TOP_LEVEL = sendai_mob$(CONFIG_SUFFIX)

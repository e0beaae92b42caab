include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The stock stage repairs against the placed SDC. cts_post.tcl reads it again
# once the tree is built and repairs there instead.
export TIMING_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(SHARED_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# REPAIR
# The margins are kept for the top's flat context, where a bank's internal
# paths read up to 4.5 ps (setup) and 6 ps (hold) worse than the bank alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# A bank built against the budgets of release 1.1 came out of routing with 24
# pins of one u_lookup net at 323 to 343 ps of slew against the 320 ps limit,
# where the placement estimate had met it, so slew and load repair keep 20%,
# as at the top.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

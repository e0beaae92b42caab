include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# BANK LAYOUT
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# CLOCK TREE
# The bank's Liberty view carries its insertion delay as a clock tree path,
# which the tree builder subtracts at each bank clock pin. cts_post.tcl reads
# the SDC again once the tree is built and repairs there.
export TIMING_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(SHARED_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SHARED_FLOW
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_BALANCE = pclk clk

# Buffers every 40 um along the trunk and 20 um from each branching point
# gave the tree stage +8.0 ps of setup where the stock tree gave -11.7 ps,
# and 6% fewer hold buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -distance_between_buffers 40 \
  -branching_point_buffers_distance 20

# REPAIR
# The first sign-off run of the routed top found hold 17 ps short at the fast
# corner and 12 pins over the slew limit where the flow's estimates had met
# both, so hold repair keeps 25 ps and the slew and load repair 20%.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Timing repair may otherwise take out a port's input buffer, which left
# scan_in[49] wired straight to a flop in the first routed top.
export SKIP_BUFFER_REMOVAL = 1

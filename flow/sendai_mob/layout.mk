include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# BANK LAYOUT
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# CLOCK TREE
# The tree builder clocks only the top's registers and clock gates. The banks
# get a trunk of their own after it (cts_pre.tcl, cts_post.tcl), which then
# reads the SDC again with the tree built and repairs there.
export TIMING_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SHARED_FLOW
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_BALANCE = pclk clk

# Bank trunk buffer, and how far the banks' registers are clocked ahead of
# the top's mean, in ps (doc/plan.rst, Clocks).
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_BANK_OFFSET = 25

# Distance in um that the line of column buffers keeps from any placement
# blockage and from the bank pin rows.
export TOP_TRUNK_CLEARANCE = 3

# The tree stage stitches the chains again by clock leaf (scan_order.tcl).
# Their new order goes to a file of its own, so that the placed netlist keeps
# the stitcher's file and the later netlists this one.
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains_cts.tsv

# Buffers every 40 um along the trunk and 20 um from each branching point
# gave the tree stage +8.0 ps of setup where the stock tree gave -11.7 ps,
# and 6% fewer hold buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -distance_between_buffers 40 \
  -branching_point_buffers_distance 20

# REPAIR
# Sign-off's hold on the routed top has come out 1.8 to 5.7 ps better than the
# tree stage's on average, but 9.7 to 17.4 ps worse on the worst 1% of each
# class and up to 20.9 ps worse on the worst endpoint, where long nets and
# some clock nets are estimated at up to 1.9 times their extracted load (run
# record *Hold margin between the flow and sign-off*). Hold repair keeps
# 15 ps, and the ECO stage repairs the few endpoints beyond it on extracted
# wires. The first routed top found 12 pins over the slew limit where the
# estimates had met it, so the slew and load repair keeps 20%.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Timing repair may otherwise take out a port's input buffer, which left
# scan_in[49] wired straight to a flop in the first routed top.
export SKIP_BUFFER_REMOVAL = 1

# Delay cells that hold repair may use after the tree (cts_post.tcl).
export TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*

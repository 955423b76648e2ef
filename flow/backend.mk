# ORFS settings of mrc after placement, by stage

# Clock tree
# Timing repair runs in the hook, after the SDC is read again with the tree built.
export PRE_CTS_TCL            = $(PROJECT)/flow/clock_tree.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
# The builder's own balancing pads above the gates, which would run in standby;
# the gated subtrees and the standby branch are balanced in POST_CTS_TCL instead.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/clock_tree_repair.tcl
export MRC_SDC_FILE           = $(PROJECT)/constraints/func.sdc
# With propagated clocks, about 7,500 shift paths miss hold at FF. A 20 ps margin
# took over 11,000 buffers and hit the resizer's limit.
export HOLD_SLACK_MARGIN      = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/check_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final_rc.tcl

# leaf nets of 20 sinks, under the fanout limit of 24
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export PRE_CTS_TCL = flow/cts_macros.tcl

# port budgets follow the tree, so POST_CTS_TCL reads the SDC again before repair, under a
# name of its own because the flow has unset SDC_FILE by then
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts.tcl
export RAST_SDC = flow/rast_flow.sdc

# Hold is repaired to 20 ps before routing, because detailed routing took 5 to 8 ps of it
# (route-3, route-4), and every hold buffer that the post-route stage adds below its 10 ps
# costs a whole detailed routing pass.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 5

# the stock metrics take four minutes a stage at this size, so each stage writes its slack
# to rast_slack.txt instead
export SKIP_REPORT_METRICS = 1

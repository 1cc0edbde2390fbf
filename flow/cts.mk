# leaf nets of 20 sinks, under the fanout limit of 24
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export PRE_CTS_TCL = flow/cts_macros.tcl

# port budgets follow the tree, so POST_CTS_TCL reads the SDC again before repair, under a
# name of its own because the flow has unset SDC_FILE by then
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts.tcl
export RAST_SDC = flow/rast_flow.sdc

# repair margins, hold padded for signoff
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# the stock metrics take four minutes a stage at this size, so each stage writes its slack
# to rast_slack.txt instead
export SKIP_REPORT_METRICS = 1

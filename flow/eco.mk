# post-route repair on extracted parasitics (flow/eco.tcl)
export ECO_HOLD_MARGIN = 10

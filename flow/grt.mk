# slack after global route
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl

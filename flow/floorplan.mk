# outline frozen with the RTL
export DIE_AREA = 0 0 226.800 113.400
export CORE_AREA = 1.080 1.080 225.720 112.320
export FLOORPLAN_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = flow/die.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pins.tcl

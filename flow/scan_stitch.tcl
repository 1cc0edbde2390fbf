source flow/scan_lib.tcl

set synchronizers [instances_of_module $::env(RESULTS_DIR)/1_2_yosys.v rast rast_sync]
lassign [scan_registers_by_clock] ring_registers core_registers

# chains by location
set band 10.8
stitch_chains [serpentine $core_registers $band] [serpentine $ring_registers $band] $synchronizers stitch

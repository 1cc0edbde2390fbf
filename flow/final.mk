# the flow reads the extracted parasitics once for both corners, which leaves fast-corner
# hold a few ps off signoff, so the final hook reads them again per corner
export POST_FINAL_REPORT_TCL = flow/final_report.tcl

# drop is judged at placement and by signoff, so the final report skips it
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

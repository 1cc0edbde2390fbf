# DROP_DB and DROP_REPORT override the placed database and the report
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_file [expr { [info exists ::env(DROP_DB)] ? $::env(DROP_DB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set report [expr { [info exists ::env(DROP_REPORT)] ? $::env(DROP_REPORT) : "$::env(REPORTS_DIR)/place_drop.rpt" }]
read_db $db_file
read_sdc constraints/rast_func.sdc
source $::env(LAYER_PARASITICS_FILE)
# M8 and M9 take the 0.401 ohm a square of the layers below them
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
estimate_parasitics -placement

# uniform activity at the fast corner, which draws the most current
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set out [open $report w]
puts $out "database $db_file"
sta::redirect_file_begin [file rootname $report]_power.rpt
report_power -scene fast
sta::redirect_file_end
set file [open [file rootname $report]_power.rpt r]
puts $out [read $file]
close $file

# the SRAM Liberty views carry no power, so each SRAM takes its full-rate power from the
# specification (Memories) in mW at 0.7 V, and as these figures are typical only the drop
# is an estimate
set sram_mw { fakeram_256x64 4.0 fakeram7_128x64 3.0 fakeram_256x128 7.0 }
set supply 0.77
set sram_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $sram_mw $master] } {
    set watts [expr { [dict get $sram_mw $master] * 1e-3 / 0.7 * $supply }]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner fast
    set sram_total [expr { $sram_total + $watts }]
    puts $out [format "sram %s %s %.2f mW at %.2f V" [$inst getName] $master [expr { $watts * 1e3 }] $supply]
  }
}
puts $out [format "sram total %.2f mW" [expr { $sram_total * 1e3 }]]

set_pdnsim_net_voltage -net VDD -voltage $supply -corner fast
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner fast
# drop per rail, fed at the straps
foreach net {VDD VSS} {
  set csv [file rootname $report]_$net.csv
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner fast -source_type STRAPS -voltage_file $csv
  puts $out [utl::redirectStringEnd]

  # worst instance
  set reference [expr { $net eq "VDD" ? $supply : 0.0 }]
  set worst -1
  set file [open $csv r]
  gets $file
  while { [gets $file line] >= 0 } {
    lassign [split $line ,] inst terminal layer x y volts
    if { ![string is double -strict $volts] } {
      continue
    }
    set drop [expr { abs($volts - $reference) }]
    if { $drop > $worst } {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $file
  if { $worst < 0 } {
    utl::error FLW 731 "no voltages in $csv"
  }
  puts $out [format "worst %s %.2f mV %.2f%% %s" $net [expr { $worst * 1e3 }] \
    [expr { 100 * $worst / $supply }] $where]
}
close $out

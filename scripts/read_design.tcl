# sourced by the checks and reports that read a design outside the flow

# the kit's technology, cell and SRAM abstracts, for a netlist or a DEF
proc read_kit_lefs {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
  }
}

# A database, a DEF or a netlist (linked as TOP), with the kit's messages on reading left
# out. Returns the block; a file that holds none fails the calling check.
proc read_design { design top caller } {
  foreach message {127 128 130 131 132 133 134 227 394} {
    suppress_message ODB $message
  }
  suppress_message ORD 2011
  switch -- [file extension $design] {
    .odb {
      read_db $design
    }
    .def {
      read_kit_lefs
      read_def $design
    }
    default {
      read_kit_lefs
      read_verilog $design
      link_design $top
    }
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    puts "$caller: no design in $design FAIL"
    exit 1
  }
  return $block
}

# The routed parasitics at every corner; a database without its SPEF (the tree stage, or
# a route whose extraction is missing) is timed on placement estimates instead. Returns
# spef or estimated, which each report row carries.
proc read_extracted { spef caller id } {
  if { [file readable $spef] } {
    foreach scene [sta::scenes] {
      read_spef -corner $scene $spef
    }
    return spef
  }
  utl::warn FLW $id "$caller: no $spef, parasitics estimated from placement"
  estimate_parasitics -placement
  return estimated
}

# the tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of
# their registers, so their clock pins are taken off here and hung on leaves in cts.tcl
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::macro_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
  utl::info FLW 781 "[$inst getName]/clk taken off [$net getName] for the tree"
}

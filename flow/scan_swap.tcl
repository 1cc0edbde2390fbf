source flow/hierarchy.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reset_synchronizers [instances_of_module $::env(RESULTS_DIR)/1_2_yosys.v rast rast_reset_sync]
set scan_enable [[$block findBTerm scan_en] getNet]

# reset synchronizers stay plain flip-flops, since test_mode bypasses them
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [inside_any $name $reset_synchronizers] } {
    incr kept
    continue
  }

  # swapMaster refuses SDFH for DFFHQN, which has two pins fewer, so each register is
  # recreated under its own name, with SI open until the chains are stitched
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# sequential cells without scan
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![inside_any [$inst getName] $reset_synchronizers] } {
    utl::warn FLW 711 "[$inst getName] ($master_name) has no scan replacement"
  }
}
utl::info FLW 710 "scan flip-flops: $swapped, reset synchronizer flip-flops kept: $kept"

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLOPS
# The scan twin has two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name. SDFH has only QN, like DFFHQN, so no net
# changes sense. Scan inputs stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} continue
  set scan_master [$db findMaster SDF$edge$drive$suffix]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "Scan swap: $swapped flops"

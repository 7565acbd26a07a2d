# SCAN FLOP SWAP
# Yosys maps every register to DFFHQN (DFFHQx4 is excluded on the command line).
# Each becomes the SDFH of the same drive and threshold; SI stays open until
# the chains are stitched after global placement. The asynchronously cleared
# reset-synchronizer flops (DFFASRHQN) have no scan twin and keep their master.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "no scan_en net in [$block getName]"
}

# dbInst swapMaster refuses masters with more pins, so each flop is
# recreated under its own name on the nets it had.
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_([RLS]L?)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 903 "swapped $swapped flops to SDFH"

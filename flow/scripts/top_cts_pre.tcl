# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, but the trunk and tree are
# routed on M4 and above, and M5 has 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# As in the slice, each RTL ICGx1 becomes an LVT ICGx4 like the tree's
# buffers, so that gated and free branches balance at both corners.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "$gate_count clock gates swapped to ICGx4_ASAP7_75t_L"

# UNLOADED TIE CELLS
# The chain stitching moves each scan_out port off its tie cell, which then
# drives a net that still carries the port's name. Written as Verilog, that
# net would become a second driver of the port.
set removed_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$pin getSigType] in {POWER GROUND} } {
      continue
    }
    incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
  }
  if { $loads == 0 } {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && [$pin getSigType] ni {POWER GROUND} } {
        $pin disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed_ties
  }
}
puts "Removed $removed_ties unloaded tie cells"

# PLL OUTPUT AS THE ROOT
# The tree builder starts no tree at a macro output whose use is CLOCK, and its
# latency balancing then fails on the source. The PLL output is marked as an
# ordinary signal in this database so that the trunk starts at the pin.
set pll_master [[[ord::get_db_block] findInst u_clocks.u_pll] getMaster]
[$pll_master findMTerm clk_out] setSigType SIGNAL

# BYPASS INPUT OFF THE TREE
# In func the reference clock reaches the bypass multiplexer only through an arc
# that the constraints disable, but the tree builder follows the connection and
# balances the reference tree through the whole engine tree (588 delay buffers
# in the first run). The reference input of the multiplexer is taken off its net
# here and put back after the tree is built.
set bypass_pin [[[ord::get_db_block] findInst u_clocks.u_bypass_mux.u_and_or] findITerm A1]
set ::top_bypass_clock [list $bypass_pin [$bypass_pin getNet]]
$bypass_pin disconnect

# CLOCK ROOT CELLS
# The tree builder moves the multiplexers and the clock-good gate toward their
# loads, which put 410 ps between the PLL output and the gate in a trial. They
# stay where placement put them, beside the PLL, and the bypass multiplexer
# becomes LVT like the test multiplexer.
set bypass_mux [[ord::get_db_block] findInst u_clocks.u_bypass_mux.u_and_or]
$bypass_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
foreach name {u_clocks.u_bypass_mux.u_and_or u_clocks.u_test_mux.u_and_or u_clocks.u_engine_gate.u_icg} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# SLICE CLOCK PINS
# With the slices on the net, the tree builder put them on one macro tree with
# the top's clock gates and balanced the gates against the slices' own tree
# (912 ps of skew). The slices get a trunk of their own after the tree is built
# (top_slice_trunk.tcl).
set ::top_slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "cxe_slice" } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::top_slice_clock_pins $pin
  $pin disconnect
}
puts "Clock pins of [llength $::top_slice_clock_pins] slices taken off before the tree"

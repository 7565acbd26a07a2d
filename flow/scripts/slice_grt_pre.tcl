# SCAN ENABLE AND TEST MODE
# The SDC holds scan_en and test_mode by case analysis in both modes, so the
# resizer left their nets alone and scan_en reached all 9,346 scan flops
# straight from the port. The tester switches scan_en between shift and
# capture, so both nets are buffered here with the case analysis lifted.
set test_ports [get_ports {scan_en test_mode}]

# SCAN-OUT PORT BUFFERS
# The stitcher hangs each chain's end on its scan_out port, which was tied low
# when the flow buffered the ports, so the routed slice of commit 629be6b had
# scan_out[0] to scan_out[2] driven straight by the last flop of the chain.
# Each scan_out gets a buffer of its own at the port; insert_buffer takes no
# port as a load, so it is wired here and legalized with the rest below.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  set chain_net [$bterm getNet]
  set driver [$chain_net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 930 "[$bterm getName] has no driver"
  }
  if { [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$chain_net getITerms]] == 1 } {
    continue
  }
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
  set port_net [odb::dbNet_create $block ${base}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set port_box [$bterm getBBox]
  $buffer setLocation [$port_box xCenter] [$port_box yCenter]
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "[$bterm getName] buffered, was driven by [[$driver getInst] getName]"
}

# INPUT PORT BUFFERS
# Every data input meets a buffer at the port, placed there by the flow, except
# a port whose only load is a flop: the routed slice of commit 0d60794 had
# scan_in[4] on the SI pin of its chain's first flop with nothing between
# (sign-off run slice_full, port_buffers). Such a port gets a buffer here.
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getName] == "clk" } {
    continue
  }
  set port_net [$bterm getNet]
  if { $port_net eq "NULL" || [$port_net getSigType] != "SIGNAL" } {
    continue
  }
  set loads [$port_net getITerms]
  if { [llength $loads] != 1 || [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
  set load_net [odb::dbNet_create $block ${base}_load]
  set load [lindex $loads 0]
  $load disconnect
  $load connect $load_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $load_net
  set port_box [$bterm getBBox]
  $buffer setLocation [$port_box xCenter] [$port_box yCenter]
  $buffer setPlacementStatus PLACED
  utl::info FLW 934 "[$bterm getName] buffered, went straight to [[$load getInst] getName]"
}

# SLEW MARGIN
# In the routed slice of commit 0d60794 two pins were over the 320 ps slew
# limit at SS (364.6 and 338.1 ps, sign-off run slice_full), although the
# repair at global route saw none. The repair here and after global route
# keeps 20% of the limit in hand.
set ::env(SLEW_MARGIN) 20

# The resizer keeps wire estimates by net and stops (EST-0104) on nets made
# by odb, so the estimate is made again for the new port nets.
estimate_parasitics -placement

# TEST MODE
# test_mode drives only the SE pins of the 36 clock gates, in six groups
# across the slice, so its net is short of pins but long: about 50 fF in the
# placement estimate, which the resizer left alone, and 499 ps of slew at the
# send and receive table gates once routed (sign-off of commit 629be6b). Each
# group of gates within 20 um gets a buffer of its own at its centre, so the
# port's net ends at a few buffer inputs and each long stretch has a driver.
set group_reach [ord::microns_to_dbu 20]
set test_loads {}
foreach iterm [[$block findNet test_mode] getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [$iterm getAvgXY] found x y
    lappend test_loads [list $iterm $x $y]
  }
}
set group_index 0
set group_buffers {}
while { [llength $test_loads] > 0 } {
  lassign [lindex $test_loads 0] seed seed_x seed_y
  set members {}
  set rest {}
  foreach load $test_loads {
    lassign $load iterm x y
    if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach } {
      lappend members $load
    } else {
      lappend rest $load
    }
  }
  set test_loads $rest
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $members {
    lassign $load iterm x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set centre_x [ord::dbu_to_microns [expr { $sum_x / [llength $members] }]]
  set centre_y [ord::dbu_to_microns [expr { $sum_y / [llength $members] }]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets test_mode] -load_pins $pins \
    -location [list $centre_x $centre_y] -buffer_name test_mode_group_$group_index \
    -net_name test_mode_group_$group_index
  utl::info FLW 932 "test_mode group $group_index: [llength $members] clock gates, buffer at $centre_x $centre_y um"
  lappend group_buffers [list test_mode_group_$group_index $centre_x $centre_y]
  incr group_index
}

# The groups more than 50 um from the port share one repeater halfway
# between the port and their centre.
set port_box [[$block findBTerm test_mode] getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set port_y [ord::dbu_to_microns [$port_box yCenter]]
set far_pins {}
set sum_x 0.0
set sum_y 0.0
foreach group $group_buffers {
  lassign $group name x y
  if { abs($x - $port_x) + abs($y - $port_y) > 50 } {
    set buffer_inst [lindex [get_cells -quiet ${name}*] 0]
    lappend far_pins [get_pins [get_full_name $buffer_inst]/A]
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
}
if { [llength $far_pins] > 0 } {
  set mid_x [expr { ($port_x + $sum_x / [llength $far_pins]) / 2 }]
  set mid_y [expr { ($port_y + $sum_y / [llength $far_pins]) / 2 }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets test_mode] -load_pins $far_pins \
    -location [list $mid_x $mid_y] -buffer_name test_mode_repeater -net_name test_mode_far
  utl::info FLW 933 "test_mode repeater for [llength $far_pins] groups at $mid_x $mid_y um"
}

unset_case_analysis $test_ports
repair_design_helper
set_case_analysis 0 $test_ports

detailed_placement
check_placement -verbose

# INPUT HOLD
# The routed slice of commit 0d60794 lost 21 ps of hold between global and
# detailed route on one input port path (local_rank[6]: +20 ps at global
# route, -0.7 ps in the flow's final report, -4.6 ps in sign-off). A hold margin of 30 ps on every
# endpoint asked for about 7,000 buffers, so only the input ports are held
# 25 ps tighter: their minimum input delay is set 25 ps early for the
# repair after global route and for the flow's later reports. Sign-off and
# the timing views read the constraints file, which is unchanged.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_eng] -min -25 [all_inputs -no_clocks]

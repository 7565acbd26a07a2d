set failures 0

proc report { item ok detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# Side of the die, or of the notch, that a port's pin lies on.
proc pin_side { bterm } {
  global die notch
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [info exists notch] } {
    if { [$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin] } { return notch_south }
    if { [$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin] } { return notch_west }
  }
  return inside
}

# INPUTS
foreach name {CHECK_LEVEL CHECK_DB CHECK_CONFIG} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
if { $level ni {cxe_slice lingcod_cxe} } {
  puts "FAIL setup: no plan for level $level"
  exit 2
}
if { ![file exists $::env(CHECK_DB)] || ![file exists $::env(CHECK_CONFIG)] } {
  puts "FAIL setup: missing $::env(CHECK_DB) or $::env(CHECK_CONFIG)"
  exit 2
}

set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??:?=\s*(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $config

set expect [dict create]
if { [info exists ::env(CHECK_EXPECT)] } {
  foreach entry $::env(CHECK_EXPECT) {
    if { ![regexp {^([^=]+)=(.*)$} $entry -> key value] } {
      puts "FAIL setup: bad CHECK_EXPECT entry $entry"
      exit 2
    }
    dict set expect $key $value
  }
}

if { [catch { read_db $::env(CHECK_DB) } message] } {
  puts "FAIL setup: $message"
  exit 2
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# PLAN
if { $level == "cxe_slice" } {
  set plan_sides {
    clk south record_* south flit_in_* south flit_out_* south row_* south
    scan_* south test_mode south rst_n south hash_seed* south
  }
  set plan_layers {M2 M6}
} else {
  set plan_sides {
    host_* west eng_clk_west west net_out_* notch_south net_in_* notch_west
    eng_clk_notch notch_south ref_clk south test_clk south ref_rst_n south
    eng_rst_n south pll_bypass south test_mode south scan_* south
  }
  set plan_layers {M2 M7}

  # the notch is the hard placement blockage in the die's north-east corner
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100) } {
      set notch $box
    }
  }
}
set sides [dict create {*}$plan_sides]
dict for {key value} $expect {
  if { [regexp {^pin_side:(.+)$} $key -> pattern] } {
    dict set sides $pattern $value
  }
}

# ROUTING LAYERS
lassign $plan_layers min_layer max_layer
report routing_layers [expr { [dict get $settings MIN_ROUTING_LAYER] == $min_layer && [dict get $settings MAX_ROUTING_LAYER] == $max_layer }] \
  "flow routes [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER], plan $min_layer-$max_layer"

set wired_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] } {
      lappend wired_layers [[$shape getTechLayer] getName]
    }
  }
}
set max_number [string range $max_layer 1 end]
set high [lsearch -all -inline -regexp [lsort -unique $wired_layers] "^M(\[[expr { $max_number + 1 }]-9\])$"]
report signal_wires_below_limit [expr { [llength $high] == 0 }] "signal wires above $max_layer: [llength $high]"

# SUPPLY PINS
if { $level == "cxe_slice" } {
  set supply_layers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers "$net_name:[[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  report supply_pins [expr { $supply_layers == {VDD:M6 VSS:M6} }] "supply pins on $supply_layers"
}

# PIN SIDES
dict for {pattern side} $sides {
  set ports {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND} } {
      lappend ports [$bterm getName]
    }
  }
  set wrong {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if { [llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] == "NONE" } {
      lappend wrong "$name:unplaced"
      continue
    }
    set actual [pin_side $bterm]
    if { $actual != $side } {
      lappend wrong "$name:$actual"
    }
  }
  report pin_side:$pattern [expr { [llength $ports] > 0 && [llength $wrong] == 0 }] \
    "[llength $ports] ports, plan $side, off plan [llength $wrong] [lrange $wrong 0 4]"
}

# MACROS AND UTILIZATION
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
  }
}

if { $level == "cxe_slice" } {
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { ($cell_area + $macro_area) / $core_area }]
  set target [expr { [dict exists $expect utilization] ? [dict get $expect utilization] : 0.53 }]
  report utilization [expr { abs($utilization - $target) <= 0.04 }] \
    [format "%.3f of %.0f um2 (cells %.0f, SRAMs %.0f), plan %.2f +- 0.04" $utilization $core_area $cell_area $macro_area $target]

  # send table on the west edge facing east, receive table on the east edge, flit buffer at the north edge
  set plan_macros {
    *u_send_table.u_tag_sram* MY west *u_send_table.u_sum_sram* MY west
    *u_receive_table.u_tag_sram* R0 east *u_receive_table.u_sum_sram* R0 east
    *u_flit_buffer* R0 north
  }
  foreach {pattern orient edge} $plan_macros {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if { [llength $found] != 1 } {
      report macro:$pattern 0 "[llength $found] instances"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box [$inst getBBox]
    # flush means inside the core and within one M4 pitch of its edge
    set pitch [ord::microns_to_dbu 0.048]
    switch $edge {
      west { set gap [expr { [$box xMin] - [$core xMin] }] }
      east { set gap [expr { [$core xMax] - [$box xMax] }] }
      north { set gap [expr { [$core yMax] - [$box yMax] }] }
    }
    set flush [expr { $gap >= 0 && $gap < $pitch }]
    report macro:$pattern [expr { [$inst getOrient] == $orient && $flush && [$inst isFixed] }] \
      "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), plan $orient flush $edge, fixed [$inst isFixed]"
  }

  set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clk_x [expr { ([um [$clk_box xMin]] + [um [$clk_box xMax]]) / 2.0 }]
  set middle [expr { ([um [$die xMin]] + [um [$die xMax]]) / 2.0 }]
  report clock_port_middle [expr { abs($clk_x - $middle) <= 1.0 }] "clk at x $clk_x, middle $middle"

  # KEEP-OUTS
  set pin_strips 0
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
      incr pin_strips
    }
  }
  report sram_pin_strips [expr { $pin_strips == [llength $macros] }] "$pin_strips partial blockages for [llength $macros] SRAMs"
} else {
  # SLICES
  set slices {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "cxe_slice" && [regexp {(\d)\D*$} [$inst getName] -> index] } {
      dict set slices $index $inst
    }
  }
  report slice_count [expr { [dict size $slices] == 8 }] "[dict size $slices] slices"
  foreach index {0 1 2 3 4 5 6 7} {
    if { ![dict exists $slices $index] } {
      continue
    }
    set inst [dict get $slices $index]
    set plan_orient [expr { $index <= 2 ? "R0" : "MX" }]
    report slice_orient:$index [expr { [$inst getOrient] == $plan_orient && [$inst isFixed] }] \
      "[$inst getOrient], plan $plan_orient, fixed [$inst isFixed]"
  }
  foreach {west east} {0 1 1 2 3 4 4 5 6 7} {
    if { [dict exists $slices $west] && [dict exists $slices $east] } {
      set gap [expr { [um [[[dict get $slices $east] getBBox] xMin]] - [um [[[dict get $slices $west] getBBox] xMax]] }]
      report channel:$west-$east [expr { $gap >= 0 && $gap <= 12.0 }] "$gap um, plan at most 12"
    }
  }

  # NOTCH
  report notch_blockage [info exists notch] "hard placement blockage in the north-east corner"
  if { [info exists notch] } {
    set rows_in 0
    foreach row [$block getRows] {
      if { [overlaps [$row getBBox] $notch] } {
        incr rows_in
      }
    }
    report notch_rows [expr { $rows_in == 0 }] "$rows_in rows in the notch"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set inset [[$box getTechLayer] getSpacing]
      if { [$box xMin] == [$notch xMin] + $inset && [$box yMin] == [$notch yMin] + $inset } {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    report notch_routing [expr { [llength [lsort -unique $layers]] == 9 }] "obstructions on [lsort -unique $layers]"
  }

  # PLL
  set plls {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "cxe_pll" } {
      lappend plls $inst
    }
  }
  set pll [lindex $plls 0]
  report pll_count [expr { [llength $plls] == 1 }] "[llength $plls] cxe_pll"
  if { $pll != "" } {
    set box [$pll getBBox]
    report pll_place [expr { [$pll getOrient] == "R0" && [$box yMin] == [$core yMin] && [$pll isFixed] }] \
      "[$pll getOrient] at ([um [$box xMin]], [um [$box yMin]]), plan R0 on the south core edge"
    set halo [ord::microns_to_dbu 8.0]
    set keep_out [odb::Rect]
    $keep_out init [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
    set intruders {}
    foreach inst [$block getInsts] {
      if { $inst != $pll && ![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $keep_out] } {
        lappend intruders [$inst getName]
      }
    }
    report pll_halo [expr { [llength $intruders] == 0 }] "[llength $intruders] cells within 8 um [lrange $intruders 0 4]"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if { [$obstruction_box xMin] == [$box xMin] && [$obstruction_box yMin] == [$box yMin] } {
        lappend layers [[$obstruction_box getTechLayer] getName]
      }
    }
    report pll_routing [expr { [lsort -unique $layers] == {M1 M2 M3 M4 M5 M6 M7} }] "obstructions on [lsort -unique $layers]"
  }
}

# SCAN
set plain {}
set unscanned {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    incr scan_flops
    foreach pin {SI SE} {
      if { [[$inst findITerm $pin] getNet] == "NULL" } {
        lappend unscanned "[$inst getName]/$pin"
      }
    }
  } elseif { [string match DFFASRHQN* $master_name] } {
    # both stages of each reset synchronizer (cxe_reset_sync) stay out of the chains
    if { ![string match *reset_sync.* [$inst getName]] && ![string match *clock_good_sync.* [$inst getName]] } {
      lappend plain [$inst getName]
    }
  } elseif { [regexp {^DFF} $master_name] } {
    lappend plain [$inst getName]
  }
}
report scan_flops [expr { $scan_flops > 0 && [llength $plain] == 0 }] \
  "$scan_flops scan flops, [llength $plain] other flops outside the reset synchronizers [lrange $plain 0 4]"
report scan_stitched [expr { [llength $unscanned] == 0 }] "[llength $unscanned] open SI or SE pins [lrange $unscanned 0 4]"

# Port buffers from repair are followed back to the chain's last flop.
proc chain_driver { net } {
  for { set hops 0 } { $net != "NULL" && $hops < 8 } { incr hops } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [string match SDF* $master_name] && [[$driver getMTerm] getName] == "QN" } {
      return $driver
    }
    if { ![string match BUF* $master_name] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set chain_outputs 0
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] && [$bterm getNet] != "NULL" && [chain_driver [$bterm getNet]] != "" } {
    incr chain_outputs
  }
}
report scan_chains [expr { $chain_outputs > 0 }] "$chain_outputs scan_out ports driven by a chain's last flop"

puts [expr { $failures ? "check_floorplan: $failures FAILED" : "check_floorplan: all passed" }]
exit [expr { $failures ? 1 : 0 }]

# SLICE CLOCK TRUNK
# The slices' clock pins were taken off the tree before it was built. They are
# fed here by a trunk of LVT BUFx12 from the clock-good gate: a riser to the
# spine's middle line, a line along it with a repeater at most every 75 um, and
# a tap at each column of slice pins. Each tap is padded to the latest one, and
# then the earlier of the two sides, slices or top registers, is padded at its
# root until the slices' flops (pin arrival plus the slice's own tree) line up
# with the top's registers.

set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::pad_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::trunk_block [ord::get_db_block]
set ::trunk_step 100.0
set ::trunk_count 0

proc trunk_buffer { x y { master "" } } {
  if { $master eq "" } {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $::trunk_block $master clkbuf_trunk_$::trunk_count]
  incr ::trunk_count
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc trunk_net { driver } {
  set net [odb::dbNet_create $::trunk_block [$driver getName]_out]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# A line of repeaters from a driving net to a point; returns the last net.
proc trunk_line { net x0 y0 x1 y1 } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set stages [expr { max(1, int(ceil($length / $::trunk_step))) }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set fraction [expr { double($stage) / $stages }]
    set buffer [trunk_buffer [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
    [$buffer findITerm A] connect $net
    set net [trunk_net $buffer]
  }
  return $net
}

# Puts count buffers in series ahead of an input pin, beside its cell.
proc trunk_pad { pin count } {
  if { $count <= 0 } {
    return
  }
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  $pin disconnect
  for { set stage 0 } { $stage < $count } { incr stage } {
    set buffer [trunk_buffer [expr { $x / 1000.0 - 1.0 - 0.6 * $stage }] [expr { $y / 1000.0 }] $::pad_master]
    [$buffer findITerm A] connect $net
    set net [trunk_net $buffer]
  }
  $pin connect $net
}

proc trunk_arrival { pin } {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc trunk_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# SLICE CLOCK LATENCY
# The mean of the slow view's shortest and longest clock tree path.
set slice_latency {}
foreach lib $::env(SLOW_LIB_FILES) {
  if { [string match *cxe_slice_slow.lib $lib] } {
    set text [read [set channel [open $lib]]]
    close $channel
    foreach kind { min max } {
      regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value
      lappend slice_latency $value
    }
  }
}
if { [llength $slice_latency] != 2 } {
  error "slice clock tree path not found in the slow views"
}
set slice_latency [trunk_mean $slice_latency]
puts "Slice clock latency from its slow view: [format %.1f $slice_latency] ps"

# TRUNK
set gate [$::trunk_block findInst u_clocks.u_engine_gate.u_icg]
set gate_net [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y
set gate_x [expr { $gate_x / 1000.0 }]
set gate_y [expr { $gate_y / 1000.0 }]

set columns [dict create]
set pin_y {}
foreach pin $::top_slice_clock_pins {
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  dict lappend columns [format %.3f $x] $pin
}
set spine_y [expr { ([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0 }]

set root [trunk_buffer [expr { $gate_x + 2.0 }] $gate_y]
[$root findITerm A] connect $gate_net
set riser [trunk_line [trunk_net $root] $gate_x $gate_y $gate_x $spine_y]

set taps {}
foreach side { west east } {
  set net $riser
  set x $gate_x
  set column_list [lsort -real [dict keys $columns]]
  if { $side eq "west" } {
    set column_list [lreverse $column_list]
  }
  foreach column $column_list {
    if { ($side eq "west") != ($column < $gate_x) } {
      continue
    }
    set net [trunk_line $net $x $spine_y $column $spine_y]
    set x $column
    set tap [trunk_buffer $column [expr { $spine_y + 1.0 }]]
    [$tap findITerm A] connect $net
    set tap_net [trunk_net $tap]
    foreach pin [dict get $columns $column] {
      $pin connect $tap_net
    }
    lappend taps [list $tap [dict get $columns $column]]
  }
}
puts "Slice clock trunk: $::trunk_count buffers, [llength $taps] taps, spine line at [format %.2f $spine_y] um"

# BALANCE
proc trunk_legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

proc top_register_mean {} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match g_slice* $name] || [string match u_clocks.* $name] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ni {"" INF -INF} } {
      lappend values $arrival
    }
  }
  return [trunk_mean $values]
}

set_propagated_clock [all_clocks]
set pad_delay 24.0
for { set round 1 } { $round <= 3 } { incr round } {
  trunk_legalize
  set arrivals {}
  foreach tap $taps {
    lassign $tap inst pins
    lappend arrivals [trunk_mean [lmap pin $pins { trunk_arrival $pin }]]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "Round $round slice pin arrivals: [lmap arrival $arrivals { format %.1f $arrival }]"
  set padded 0
  foreach tap $taps arrival $arrivals {
    set count [expr { int(($latest - $arrival) / $pad_delay) }]
    if { $count > 0 } {
      trunk_pad [[lindex $tap 0] findITerm A] $count
      incr padded $count
    }
  }
  if { $padded == 0 } {
    break
  }
}

source [file join [file dirname [info script]] top_clock_level.tcl]

for { set round 1 } { $round <= 3 } { incr round } {
  trunk_legalize
  set pin_mean [trunk_mean [lmap pin $::top_slice_clock_pins { trunk_arrival $pin }]]
  set register_mean [top_register_mean]
  set offset [expr { $register_mean - ($pin_mean + $slice_latency) }]
  puts [format "Round %d slice flops %.1f ps, top registers %.1f ps, offset %.1f ps" \
    $round [expr { $pin_mean + $slice_latency }] $register_mean $offset]
  set count [expr { int(abs($offset) / $pad_delay) }]
  if { $count == 0 } {
    break
  }
  if { $offset > 0 } {
    trunk_pad [$root findITerm A] $count
  } else {
    foreach pin [$gate_net getITerms] {
      set inst [$pin getInst]
      if { $inst ne $root && $inst ne $gate && [$pin isInputSignal] } {
        trunk_pad $pin $count
      }
    }
  }
}

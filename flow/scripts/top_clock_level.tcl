# REGISTER TREE LEVELLING
# The tree builder balances each gated branch on its own, so the top's
# registers arrived from about 710 to 1,070 ps at SS under its 146 clock
# gates, and the repair needed 13,263 hold buffers. Each gate whose registers
# arrive early is padded at its clock input, and then each leaf buffer that is
# still early, until the branches reach the level of the late ones. Arrivals
# are read at SS with placement parasitics; sourced from top_slice_trunk.tcl,
# whose pad procedures it uses.

proc level_driver { pin } {
  set net [$pin getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [$driver getInst]
}

proc level_clock_input { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK} } {
      return $pin
    }
  }
  return ""
}

# Each top register's clock pin with its arrival, its leaf driver and the
# clock gate above it (empty on the free branch).
proc level_registers {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match g_slice* $name] || [string match u_clocks.* $name] } {
      continue
    }

    # Registers off the engine clock (the reference domain's scan lockup
    # latches) stay on their own tree.
    if { "clk_eng" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival in {"" INF -INF} } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [level_driver $iterm]
    set gate ""
    set inst $leaf
    for { set depth 0 } { $inst ne "" && $depth < 30 } { incr depth } {
      if { [string match ICG* [[$inst getMaster] getName]] } {
        if { [$inst getName] ne "u_clocks.u_engine_gate.u_icg" } {
          set gate $inst
        }
        break
      }
      set input [level_clock_input $inst]
      if { $input eq "" } {
        break
      }
      set inst [level_driver $input]
    }
    lappend registers [list $arrival $leaf $gate]
  }
  return $registers
}

# A leaf driver that also drives buffers or gates (a clock gate with
# registers on its output, say) would delay a branch below it that has its
# own pads. Its registers get a pad chain of their own instead.
proc level_pure_leaf { driver } {
  set net [[lindex [level_outputs $driver] 0] getNet]
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && ![regexp {^(SDF|DFF|ASYNC_DFF)} [[[$pin getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc level_outputs { inst } {
  set outputs {}
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] } {
      lappend outputs $pin
    }
  }
  return $outputs
}

# The mean place of a list of pins' cells, in database units.
proc level_centroid { pins } {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

# LONG LEAVES
# The tree builder leaves some leaf buffers at their branch point, up to 67 um
# from the registers they drive (the gated entry clocks of host-out's far
# sinks on the tree of commit e9fee14, whose registers lie among the other
# entries'), and on the routed top those clock pins had up to 168 ps of slew
# at TT against 60 ps. A leaf buffer whose registers lie farther than 30 um
# from it moves to their centroid; where they still lie farther than that
# from the centroid, they are halved along their longer side, and each half
# gets a copy of the buffer at its own centroid, fed from the same net, twice
# at most.
set ::level_leaf_reach [ord::microns_to_dbu 30.0]

proc level_reach { pins x y } {
  set reach 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set reach [expr { max($reach, abs($pin_x - $x) + abs($pin_y - $y)) }]
  }
  return $reach
}

# Groups of registers, each within reach of its centroid or halved depth times.
proc level_leaf_groups { pins depth } {
  lassign [level_centroid $pins] x y
  if { $depth == 0 || [llength $pins] < 2 || [level_reach $pins $x $y] <= $::level_leaf_reach } {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index 0 [lmap pin $pins { list [lindex [[$pin getInst] getLocation] $axis] $pin }]]
  set half [expr { [llength $sorted] / 2 }]
  set low [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 1 }]
  set high [lmap item [lrange $sorted $half end] { lindex $item 1 }]
  return [concat [level_leaf_groups $low [expr { $depth - 1 }]] [level_leaf_groups $high [expr { $depth - 1 }]]]
}

proc level_long_leaves {} {
  set moved 0
  set copies 0
  foreach net [$::trunk_block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set inst [$driver getInst]
    set registers {}
    foreach pin [$net getITerms] {
      if { $pin eq $driver } {
        continue
      }
      if { ![regexp {^(SDF|DFF|ASYNC_DFF)} [[[$pin getInst] getMaster] getName]] } {
        set registers {}
        break
      }
      lappend registers $pin
    }
    if { [llength $registers] == 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [level_reach $registers $x $y] <= $::level_leaf_reach } {
      continue
    }
    set groups [level_leaf_groups $registers 2]
    lassign [level_centroid [lindex $groups 0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    set feed [[$inst findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
      lassign [level_centroid $group] x y
      set copy [trunk_buffer [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [$inst getMaster]]
      [$copy findITerm A] connect $feed
      set copy_net [trunk_net $copy]
      foreach pin $group {
        $pin disconnect
        $pin connect $copy_net
      }
      incr copies
    }
  }
  return [list $moved $copies]
}

proc level_pad_registers { driver count } {
  set net [[lindex [level_outputs $driver] 0] getNet]
  set registers {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$pin getInst] getMaster] getName]] } {
      lappend registers $pin
    }
  }
  lassign [level_centroid $registers] x y
  set feed $net
  for { set stage 0 } { $stage < $count } { incr stage } {
    set buffer [trunk_buffer [expr { $x / 1000.0 - 1.0 - 0.6 * $stage }] [expr { $y / 1000.0 }] $::pad_master]
    [$buffer findITerm A] connect $feed
    set feed [trunk_net $buffer]
  }
  foreach pin $registers {
    $pin disconnect
    $pin connect $feed
  }
}

proc level_percentile { values fraction } {
  set sorted [lsort -real $values]
  set index [expr { min([llength $sorted] - 1, int($fraction * [llength $sorted])) }]
  return [lindex $sorted $index]
}

# Pads every group whose mean arrival lies below the target, at the clock
# input of the group's driver. The gate pass rounds down, so that no gate
# lifts its later leaves past the target, and the leaf pass to the nearest.
proc level_groups { registers index target rounding } {
  set groups [dict create]
  foreach register $registers {
    set driver [lindex $register $index]
    if { $driver ne "" } {
      dict lappend groups $driver [lindex $register 0]
    }
  }
  set pads 0
  set groups_padded 0
  dict for { driver arrivals } $groups {
    set count [expr { int(($target - [trunk_mean $arrivals]) / $::level_pad_delay + $rounding) }]
    set count [expr { min($count, $::level_pad_limit) }]
    if { $count <= 0 } {
      continue
    }
    if { $index == 1 && ![level_pure_leaf $driver] } {
      level_pad_registers $driver $count
    } else {
      set input [level_clock_input $driver]
      if { $input eq "" } {
        continue
      }
      trunk_pad $input $count
    }
    incr pads $count
    incr groups_padded
  }
  return [list $groups_padded $pads]
}

proc level_report { label registers } {
  set arrivals [lmap register $registers { lindex $register 0 }]
  puts [format "%s: %d registers, %.1f to %.1f ps, mean %.1f, 5%% %.1f, 95%% %.1f" $label \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [trunk_mean $arrivals] [level_percentile $arrivals 0.05] [level_percentile $arrivals 0.95]]
  return $arrivals
}

# The pads are BUFx4 in LVT. A gate pass taken at 17 ps a pad lifted the
# registers' mean 12 ps past the target, so each counts as 20 ps.
set ::level_pad_delay 20.0
set ::level_pad_limit 24
set pad_master_before $::pad_master
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

lassign [level_long_leaves] moved copies
puts "Leaf buffers moved to their registers: $moved, with $copies copies"
trunk_legalize
set registers [level_registers]
set arrivals [level_report "Top registers before levelling" $registers]
set level_target [level_percentile $arrivals $::env(TOP_LEVEL_PERCENTILE)]
puts [format "Levelling target %.1f ps" $level_target]

lassign [level_groups $registers 2 $level_target 0.0] gates gate_pads
puts "Clock gates padded: $gates, $gate_pads buffers"
trunk_legalize
set registers [level_registers]
level_report "Top registers after the gates" $registers

lassign [level_groups $registers 1 $level_target 0.5] leaves leaf_pads
puts "Leaf buffers padded: $leaves, $leaf_pads buffers"
trunk_legalize
set registers [level_registers]
level_report "Top registers after the leaves" $registers

set ::pad_master $pad_master_before

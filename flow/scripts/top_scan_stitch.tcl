# SCAN CHAIN STITCHING
# Flops are grouped by the clock net that they sit on (the root or one clock
# gate's output), the groups are ordered in a serpentine of their centres over
# horizontal bands of the placed block, and the flops of each group in a
# serpentine of their own. The ordered list is cut into equal chains, one for
# each scan_in port that drives nothing yet. A link between two groups
# crosses the skew between two branches of the tree, which the hold repair
# then pays for with delay cells: ordered by location alone, 3,286 of the
# slice's 9,346 links needed them (8,223 hold buffers); grouped, 52 did
# (3,227 hold buffers in all).
# With SCAN_GROUP_TILE_UM set, groups are formed inside square tiles of that
# size, which are visited in a serpentine of their own. The top's clock nets
# spread over the whole die, and grouping them over all of it gave links of
# several hundred microns (-146 ps on a link at placement, in func mode).
# Each chain runs scan_in -> SI ... QN -> SI ... QN -> scan_out, so it
# inverts at every flop. The constant that held each scan_out in the RTL,
# and its port buffer, are removed.
# At the top the other scan_in ports feed the slices. Each slice scan_in pin
# gets a segment of top flops spliced in ahead of it, sized so that these
# chains (segment and SCAN_BLOCK_CHAIN_FLOPS) come out as long as our own.
# The segment is taken from the one clock net that has enough flops within
# the smallest distance of the pin, and it ends beside the pin.
# In shift the reference domain's flops sit on a tree of their own, which
# reaches them several hundred picoseconds before the engine tree reaches its
# flops. Flops of a tree other than the engine's are therefore kept together
# in one own chain, and every link from such a flop into an engine flop gets
# a lockup latch on the launching flop's clock. The engine tree reaches its
# flops later than any other tree, so a link into another tree has hold to
# spare and gets no latch, which would only take setup from it.
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 10.0]
set tile_size 0
if { [info exists ::env(SCAN_GROUP_TILE_UM)] && $::env(SCAN_GROUP_TILE_UM) > 0 } {
  set tile_size [ord::microns_to_dbu $::env(SCAN_GROUP_TILE_UM)]
}

proc scan_serpentine_key { x y band_height } {
  set band [expr { $y / $band_height }]
  return [list $band [expr { $band % 2 ? -$x : $x }]]
}

# A chain must not end on the first stage of a two-flop synchronizer,
# because its output there can still be metastable in functional mode.
set first_stage_pattern {*sync.first_stage*}

# CLOCK TREES
# A tree is named by the cell or port at its root, found by tracing the clock
# net back through buffers, inverters and clock gates.
proc scan_clock_tree { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# SCAN FLOPS
set scan_flops {}
array set net_tree {}
array set flop_tree {}
array set tree_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [expr { $clock_net eq "NULL" ? "" : [$clock_net getName] }]
    if { ![info exists net_tree($clock_name)] } {
      set net_tree($clock_name) [expr { $clock_net eq "NULL" ? "" : [scan_clock_tree $clock_net] }]
    }
    set tree $net_tree($clock_name)
    set flop_tree($inst) $tree
    lappend tree_flops($tree) $inst
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y $inst $clock_name $tree]
  }
}

# The engine tree is the one with the most scan flops.
set engine_tree ""
foreach tree [array names tree_flops] {
  if { $engine_tree eq "" || [llength $tree_flops($tree)] > [llength $tree_flops($engine_tree)] } {
    set engine_tree $tree
  }
}
utl::info FLW 935 "scan flops by clock tree: [join [lmap tree [lsort [array names tree_flops]] { format "%s %d" $tree [llength $tree_flops($tree)] }] {, }]"

# SCAN PORTS
# A port that drives nothing yet starts a chain of our own. A block's scan_in
# pin is traced back through buffers to the port that feeds it.
proc scan_source_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set own_ports {}
for { set index 0 } { [set port [$block findBTerm "scan_in\[$index\]"]] != "NULL" } { incr index } {
  if { [$port getNet] == "NULL" || [llength [[$port getNet] getITerms]] == 0 } {
    lappend own_ports $index
  }
}
set block_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [string match {scan_in\[*\]} [[$iterm getMTerm] getName]]
           && [regexp {^scan_in\[([0-9]+)\]$} [scan_source_port [$iterm getNet]] -> index] } {
        lappend block_pins [list $index $iterm]
      }
    }
  }
}
set block_pins [lsort -integer -index 0 $block_pins]
if { [llength $own_ports] == 0 || [llength $scan_flops] == 0 } {
  utl::error FLW 920 "nothing to stitch: [llength $own_ports] free scan_in ports, [llength $scan_flops] scan flops"
}

# PORT BUFFERS
# Placement buffers the net from a scan_in port to its slice pin along the
# way to the slice. With the chain's first flop beside the port, that chain
# of buffers only adds a detour, so it is removed back to the port's own net.
proc scan_port_net { pin } {
  set net [$pin getNet]
  $pin disconnect
  while { [llength [$net getBTerms]] == 0 } {
    if { [llength [$net getITerms]] != 1 } {
      utl::error FLW 927 "net [$net getName] on the way to a scan_in port has other pins"
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      utl::error FLW 928 "[$inst getName] drives a slice scan_in pin and is not a buffer"
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
  return $net
}

# CHAIN ENDS
# The scan ports sit on the south edge beside the PLL, where the only top
# flops are the reference domain's. Chains that began or ended across the die
# missed the func port budget on the routed top of commit 38bd8e0
# (runs/22_top_first_signoff.rst): -440 ps from scan_in[0] into a reference
# flop and -468 ps from a slice chain's end to its scan_out port. Every chain
# therefore starts and ends on the engine-domain flop nearest each of its two
# ports, so that only flop-to-flop links, with a whole cycle, cross the die.
# Flops of the other trees are left out of the ends and the segments, so that
# they stay in one own chain.
proc scan_port_xy { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc scan_nearest_end { x y } {
  upvar 1 scan_flops scan_flops taken taken first_stage_pattern first_stage_pattern engine_tree engine_tree
  set best ""
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y inst clock_name tree
    set name [$inst getName]
    if { [info exists taken($inst)] || $tree ne $engine_tree || [string match $first_stage_pattern $name] } {
      continue
    }
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 925 "no scan flop left for a chain end"
  }
  set taken($best) 1
  return [list $best $best_distance]
}

array set taken {}
array set chain_head {}
array set chain_tail {}
set end_reach 0
foreach index [concat $own_ports [lmap entry $block_pins { lindex $entry 0 }]] {
  lassign [scan_nearest_end {*}[scan_port_xy $block "scan_in\[$index\]"]] chain_head($index) reach
  set end_reach [expr { max($end_reach, $reach) }]
  lassign [scan_nearest_end {*}[scan_port_xy $block "scan_out\[$index\]"]] chain_tail($index) reach
  set end_reach [expr { max($end_reach, $reach) }]
}
utl::info FLW 926 "[array size chain_head] chains start and end beside their ports, the farthest end [format %.1f [ord::dbu_to_microns $end_reach]] um from its port"

# SEGMENT LENGTH
# SCAN_BLOCK_CHAIN_FLOPS gives the flops of each block chain by its scan_in
# bit, and each segment makes its chain as long as the others.
proc scan_block_chain_flops { pin } {
  regexp {\[([0-9]+)\]$} [[$pin getMTerm] getName] -> bit
  set counts $::env(SCAN_BLOCK_CHAIN_FLOPS)
  if { $bit >= [llength $counts] } {
    utl::error FLW 939 "SCAN_BLOCK_CHAIN_FLOPS has [llength $counts] chains, but [[$pin getInst] getName] has scan_in\[$bit\]"
  }
  return [lindex $counts $bit]
}

set target 0
if { [llength $block_pins] > 0 } {
  if { ![info exists ::env(SCAN_BLOCK_CHAIN_FLOPS)] } {
    utl::error FLW 924 "[llength $block_pins] block scan_in pins are fed from ports, but SCAN_BLOCK_CHAIN_FLOPS is not set"
  }
  set chain_count [expr { [llength $own_ports] + [llength $block_pins] }]
  set total_flops [llength $scan_flops]
  foreach entry $block_pins {
    incr total_flops [scan_block_chain_flops [lindex $entry 1]]
  }
  set target [expr { ($total_flops + $chain_count - 1) / $chain_count }]
}

# LOCKUP LATCHES
# The latch is transparent while its clock is low. It holds the launching
# flop's old value through the rising edge at which the other tree captures,
# and passes the new one at the falling edge, so it adds no shift stage.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if { $lockup_master eq "NULL" } {
  utl::error FLW 937 "no lockup latch master DLLx1_ASAP7_75t_R"
}
set lockup_count 0

proc scan_link { source sink } {
  upvar 1 block block flop_tree flop_tree lockup_master lockup_master lockup_count lockup_count engine_tree engine_tree
  set net [[$source findITerm QN] getNet]
  if { $flop_tree($source) ne $engine_tree && $flop_tree($sink) eq $engine_tree } {
    set name "scan_lockup_[incr lockup_count]"
    set latch [odb::dbInst_create $block $lockup_master $name]
    set latch_net [odb::dbNet_create $block "${name}_q"]
    if { $latch eq "NULL" || $latch_net eq "NULL" } {
      utl::error FLW 938 "cannot create lockup latch $name"
    }
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    lassign [$source getLocation] x y
    $latch setOrient [$source getOrient]
    $latch setLocation [expr { $x + [[$source getMaster] getWidth] }] $y
    $latch setPlacementStatus PLACED
    utl::info FLW 929 "lockup latch $name from [$source getName] ($flop_tree($source)) to [$sink getName] ($flop_tree($sink))"
    set net $latch_net
  }
  [$sink findITerm SI] connect $net
}

# SEGMENTS AHEAD OF BLOCK PINS
# The segment is walked backwards from the pin, each time to the nearest
# flop left, and on the same clock net as long as that net has flops left.
set die [$block getDieArea]
set penalty [expr { 2 * ([$die dx] + [$die dy]) }]
foreach entry $block_pins {
  lassign $entry index pin
  set block_chain_flops [scan_block_chain_flops $pin]
  set segment_length [expr { max(0, $target - $block_chain_flops - 2) }]
  if { $segment_length == 0 } {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  array unset net_distances
  set nearest {}
  foreach flop $scan_flops {
    lassign $flop x y inst clock_name tree
    if { ![info exists taken($inst)] && $tree eq $engine_tree } {
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      lappend net_distances($clock_name) [list $distance $flop]
      lappend nearest [list $distance $flop]
    }
  }
  set radius -1
  foreach clock_name [array names net_distances] {
    if { [llength $net_distances($clock_name)] >= $segment_length } {
      set members [lrange [lsort -integer -index 0 $net_distances($clock_name)] 0 $segment_length-1]
      set reach [lindex $members end 0]
      if { $radius < 0 || $reach < $radius } {
        set radius $reach
        set candidates $members
      }
    }
  }
  # nearest flops of any clock net when no net has enough left
  if { $radius < 0 } {
    set candidates [lrange [lsort -integer -index 0 $nearest] 0 $segment_length-1]
    set radius [lindex $candidates end 0]
  }

  # A change of clock net or a synchronizer's first stage next to the pin
  # costs more than any distance on the die.
  set candidates [lmap candidate $candidates { lindex $candidate 1 }]
  set segment {}
  set clock_name ""
  lassign [list $pin_x $pin_y] here_x here_y
  while { [llength $candidates] > 0 } {
    set best -1
    set position 0
    foreach flop $candidates {
      lassign $flop x y inst flop_clock
      set cost [expr { abs($x - $here_x) + abs($y - $here_y) }]
      if { $segment ne "" && $flop_clock ne $clock_name } {
        incr cost $penalty
      }
      if { $segment eq "" && [string match $first_stage_pattern [$inst getName]] } {
        incr cost $penalty
      }
      if { $best < 0 || $cost < $best_cost } {
        set best $position
        set best_cost $cost
      }
      incr position
    }
    set flop [lindex $candidates $best]
    set candidates [lreplace $candidates $best $best]
    set segment [linsert $segment 0 $flop]
    lassign $flop here_x here_y inst clock_name
    set taken($inst) 1
  }

  [$chain_head($index) findITerm SI] connect [scan_port_net $pin]
  set previous $chain_head($index)
  foreach inst [lmap flop $segment { lindex $flop 2 }] {
    scan_link $previous $inst
    set previous $inst
  }
  $pin connect [[$previous findITerm QN] getNet]

  # The block's scan_out pin moves to a net of its own into the tail flop,
  # and the port moves to the tail's QN net.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  set tail_net [odb::dbNet_create $block "scan_tail_$index"]
  foreach out_pin [$out_net getITerms] {
    $out_pin disconnect
    $out_pin connect $tail_net
  }
  [$chain_tail($index) findITerm SI] connect $tail_net
  $out_port disconnect
  odb::dbNet_destroy $out_net
  $out_port connect [[$chain_tail($index) findITerm QN] getNet]
  set clock_nets [llength [lsort -unique [lmap flop $segment { lindex $flop 3 }]]]
  utl::info FLW 923 "chain $index: [expr { $segment_length + 1 }] flops ahead of [[$pin getInst] getName]/[[$pin getMTerm] getName] and 1 behind its scan_out, [expr { $segment_length + $block_chain_flops + 2 }] with its chain ([format %.1f [ord::dbu_to_microns $radius]] um from the pin, clock nets $clock_nets)"
}

# OWN CHAIN ORDER
# The flops of a tree other than the engine's form one group, at the tile of
# their centre.
array set tree_sum {}
foreach flop $scan_flops {
  lassign $flop x y inst clock_name tree
  if { ![info exists tree_sum($tree)] } {
    set tree_sum($tree) {0 0}
  }
  lassign $tree_sum($tree) sum_x sum_y
  set tree_sum($tree) [list [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
}

array set group_flops {}
array set group_sum {}
array set group_tile {}
foreach flop $scan_flops {
  lassign $flop x y inst clock_name tree
  if { [info exists taken($inst)] } {
    continue
  }
  set tile_x $x
  set tile_y $y
  set group_net $clock_name
  if { $tree ne $engine_tree } {
    lassign $tree_sum($tree) sum_x sum_y
    set tile_x [expr { $sum_x / [llength $tree_flops($tree)] }]
    set tile_y [expr { $sum_y / [llength $tree_flops($tree)] }]
    set group_net "tree $tree"
  }
  set tile {0 0}
  if { $tile_size > 0 } {
    set tile [scan_serpentine_key [expr { $tile_x / $tile_size }] [expr { $tile_y / $tile_size }] 1]
  }
  set group "$tile $group_net"
  set group_tile($group) $tile
  lappend group_flops($group) [concat [scan_serpentine_key $x $y $band_height] [list $inst]]
  if { ![info exists group_sum($group)] } {
    set group_sum($group) {0 0}
  }
  lassign $group_sum($group) sum_x sum_y
  set group_sum($group) [list [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
}

set groups {}
foreach group [array names group_flops] {
  set count [llength $group_flops($group)]
  lassign $group_sum($group) sum_x sum_y
  lappend groups [concat $group_tile($group) \
    [scan_serpentine_key [expr { $sum_x / $count }] [expr { $sum_y / $count }] $band_height] [list $group]]
}
foreach index {3 2 1 0} {
  set groups [lsort -integer -index $index $groups]
}

set flops {}
foreach entry $groups {
  set members [lsort -integer -index 1 $group_flops([lindex $entry 4])]
  set members [lsort -integer -index 0 $members]
  foreach member $members {
    lappend flops [lindex $member 2]
  }
}
utl::info FLW 922 "[llength $flops] scan flops in [llength $groups] groups of clock net and tile"

# OWN CHAINS
set chains [llength $own_ports]
set chain_length [expr { ([llength $flops] + $chains - 1) / $chains }]

# A group of another tree that a cut between chains would split swaps
# places with the engine flops on the nearer side of the cut.
set start 0
while { $start < [llength $flops] } {
  set tree $flop_tree([lindex $flops $start])
  set end $start
  while { $end + 1 < [llength $flops] && $flop_tree([lindex $flops $end+1]) eq $tree } {
    incr end
  }
  set count [expr { $end - $start + 1 }]
  set cut [expr { ($start / $chain_length + 1) * $chain_length }]
  if { $tree ne $engine_tree && $cut <= $end && $count <= $chain_length } {
    set group [lrange $flops $start $end]
    set ahead [lrange $flops [expr { $cut - $count }] [expr { $start - 1 }]]
    set behind [lrange $flops [expr { $end + 1 }] [expr { $cut + $count - 1 }]]
    set ahead_free [expr { [lsearch -exact -not [lmap flop $ahead { set flop_tree($flop) }] $engine_tree] < 0 }]
    set behind_free [expr { [llength $behind] == $cut - $start
      && [lsearch -exact -not [lmap flop $behind { set flop_tree($flop) }] $engine_tree] < 0 }]
    if { $ahead_free && ([llength $ahead] <= [llength $behind] || !$behind_free) } {
      set flops [lreplace $flops [expr { $cut - $count }] $end {*}$group {*}$ahead]
      set end [expr { $cut - 1 }]
    } elseif { $behind_free } {
      set flops [lreplace $flops $start [expr { $cut + $count - 1 }] {*}$behind {*}$group]
      set end [expr { $cut + $count - 1 }]
    }
  }
  set start [expr { $end + 1 }]
}
for { set cut $chain_length } { $cut < [llength $flops] } { incr cut $chain_length } {
  set tree $flop_tree([lindex $flops $cut])
  if { $tree ne $engine_tree && $flop_tree([lindex $flops $cut-1]) eq $tree } {
    utl::error FLW 936 "the flops of clock tree $tree are split between two chains"
  }
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set index [lindex $own_ports $chain]
  set members [lrange $flops [expr { $chain * $chain_length }] [expr { ($chain + 1) * $chain_length - 1 }]]
  set members [concat [list $chain_head($index)] $members [list $chain_tail($index)]]
  if { [string match $first_stage_pattern [[lindex $members end] getName]] } {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  [[lindex $members 0] findITerm SI] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach source [lrange $members 0 end-1] sink [lrange $members 1 end] {
    scan_link $source $sink
  }
  set previous [[[lindex $members end] findITerm QN] getNet]

  # scan_out moves from its constant driver to the chain's last QN net. The
  # tie cell is removed with its net here: left alone it keeps a net named
  # after the port, which a written netlist would then drive twice.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port connect $previous
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
    foreach pin [$old_net getITerms] {
      set inst [$pin getInst]
      if { [string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 921 "chain $index: [llength $members] flops"
}

eliminate_dead_logic

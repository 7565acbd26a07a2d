# TOP PINS
# Host streams at the west end of the spine, network flits on the notch's
# two edges by its inner corner, reference, test and reset pins on the south
# edge either side of the PLL halo.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# The notch is the placement blockage in the die's north-east corner.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch_x [ord::dbu_to_microns [$box xMin]]
    set notch_y [ord::dbu_to_microns [$box yMin]]
  }
}
set pll [$block findInst [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == cxe_pll" *] 0]]]
set pll_box [$pll getBBox]
set pll_west [expr { [ord::dbu_to_microns [$pll_box xMin]] - 8.0 }]
set pll_east [expr { [ord::dbu_to_microns [$pll_box xMax]] + 8.0 }]

# NETWORK PINS
# place_pin keeps a location inside the die unless told to force it to the
# boundary, and it keeps the location as given, off the routing tracks. On
# M4 to M7 a wire must run on a track and no shape may bend, so a wire that
# joins a pin beside its track makes a bent shape: after the second pass of
# the top's detailed route of commit cd6292a, 2,122 violations sat on the
# notch's west pin strip (865 of them M6 bent shapes) and 123 on its south
# strip. Each bus therefore starts on a track of its layer, and its pitch is a
# whole number of tracks.
proc track_position { layer axis position } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $axis == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $first }]
  set dbu [ord::microns_to_dbu $position]
  set snapped [expr { $first + int(ceil(double($dbu - $first) / $pitch)) * $pitch }]
  return [list [ord::dbu_to_microns $snapped] [ord::dbu_to_microns $pitch]]
}

# Supply straps on the pin's layer end in the pin strips (M5 on the south
# edge, M6 on the west edge), and the buses took no notice of them: on the
# placement of commit 38bd8e0, 14 M5 pins overlapped a VDD strap and 15 M6
# pins a VSS strap, each a short to a supply, and after pass 8 of its route
# 40 of the 80 violations left lay between such pins, their wires and the
# straps. A slot whose pin, widened by the layer's spacing and two tracks,
# overlaps a strap is skipped.
proc strap_boxes { layer_name } {
  set block [ord::get_db_block]
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc place_bus { pins layer first step axis fixed pin_size } {
  lassign [track_position $layer $axis $first] position pitch
  set tracks_per_step [expr { $step / $pitch }]
  if { abs($tracks_per_step - round($tracks_per_step)) > 1e-6 } {
    error "top_pins: the $layer pin pitch $step um is not a whole number of $pitch um tracks"
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [expr { [$tech_layer getSpacing] + 2 * [ord::microns_to_dbu $pitch] }]
  set straps [strap_boxes $layer]
  lassign $pin_size size_x size_y
  set half_x [expr { [ord::microns_to_dbu $size_x] / 2 + $clearance }]
  set half_y [expr { [ord::microns_to_dbu $size_y] / 2 + $clearance }]
  set skipped 0
  foreach pin $pins {
    while 1 {
      if { $axis == "x" } {
        set location [list $position $fixed]
      } else {
        set location [list $fixed $position]
      }
      set x [ord::microns_to_dbu [lindex $location 0]]
      set y [ord::microns_to_dbu [lindex $location 1]]
      set clash 0
      foreach box $straps {
        lassign $box x_low y_low x_high y_high
        if { $x + $half_x > $x_low && $x - $half_x < $x_high && $y + $half_y > $y_low && $y - $half_y < $y_high } {
          set clash 1
          break
        }
      }
      if { !$clash } {
        break
      }
      incr skipped
      set position [expr { $position + $step }]
    }
    place_pin -pin_name [get_name $pin] -layer $layer -location $location -pin_size $pin_size
    set position [expr { $position + $step }]
  }
  utl::info FLW 931 "top_pins: [llength $pins] pins on $layer, $skipped slots skipped beside supply straps"
}

set net_out [get_ports {net_out_* eng_clk_notch}]
place_bus $net_out M5 [expr { $notch_x + 1.0 }] 0.144 x [expr { $notch_y - 0.25 }] {0.024 0.5}

set net_in [get_ports net_in_*]
set half [expr { [llength $net_in] / 2 }]
place_bus [lrange $net_in 0 [expr { $half - 1 }]] M4 [expr { $notch_y + 1.0 }] 0.144 y [expr { $notch_x - 0.25 }] {0.5 0.024}
place_bus [lrange $net_in $half end] M6 [expr { $notch_y + 1.0 }] 0.128 y [expr { $notch_x - 0.25 }] {0.5 0.032}

# HOST PINS
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster cxe_slice] getHeight]]
set spine_low [expr { 4.05 + $slice_height }]
set_io_pin_constraint -region left:$spine_low-[expr { $spine_low + 130.0 }] -pin_names {host_* eng_clk_west}

# CLOCK, RESET AND TEST PINS
# The south edge has rows only in the top column, so these pins stay between
# the column's edges and the PLL halo, 26.5 um on either side.
set column_west [expr { $pll_west - 26.5 }]
set column_east [expr { $pll_east + 26.5 }]
set_io_pin_constraint -region bottom:$column_west-$pll_west \
  -pin_names {ref_clk test_clk ref_rst_n eng_rst_n pll_bypass test_mode scan_en scan_in*}
set_io_pin_constraint -region bottom:$pll_east-$column_east -pin_names {scan_out*}

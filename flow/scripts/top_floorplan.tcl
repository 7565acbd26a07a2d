# TOP FLOORPLAN
# Slices in three rows around a horizontal spine: north-west row 0, 1, 2
# with ports facing south; south row 3, 4, 5, the top column, 6, 7, mirrored
# (MX) so their ports face north. The die stays rectangular because
# initialize_floorplan takes no rectilinear outline: the north-east notch
# for the transport engine is a region with no rows and full placement and
# routing blockages, and the net_* pins sit on its edges inside the die.
set block [ord::get_db_block]
set margin 4.05
set channel 10.0
set column_width 100.0
set spine_west 130.0
set spine_notch 65.0

set slice_master [[ord::get_db] findMaster cxe_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc find_slice { index } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    # the slice number is the last digit of the name (g_slice\[3\].u_slice or u_slice3)
    if { [[$inst getMaster] getName] == "cxe_slice" && [regexp {(\d)\D*$} [$inst getName] -> number] && $number == $index } {
      return $inst
    }
  }
  utl::error FLW 930 "no cxe_slice instance for slice $index"
}

# Rows overlapping a box are cut back to its edges, so neither cells nor taps land there.
proc cut_rows_in { x_low y_low x_high y_high } {
  set block [ord::get_db_block]
  set x_low [ord::microns_to_dbu $x_low]
  set y_low [ord::microns_to_dbu $y_low]
  set x_high [ord::microns_to_dbu $x_high]
  set y_high [ord::microns_to_dbu $y_high]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x_start [$box xMin]
    set x_end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x_low - $x_start) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $x_start $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr { $x_start + (($x_high - $x_start + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ($x_end - $east_start) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

proc block_routing { x_low y_low x_high y_high top_layer { set_back 0 } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set inset [expr { $set_back ? [$layer getSpacing] : 0 }]
    odb::dbObstruction_create $block $layer \
      [expr { [ord::microns_to_dbu $x_low] + $inset }] [expr { [ord::microns_to_dbu $y_low] + $inset }] \
      [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    if { [$layer getName] == $top_layer } {
      break
    }
  }
}

# SLICE ROWS
set south_y $margin
set spine_low [expr { $south_y + $slice_height }]
set north_y [snap [expr { $spine_low + $spine_west }] 0.27]
set x $margin
foreach index {3 4 5} {
  place_macro -macro_name [[find_slice $index] getName] -location [list [snap $x 0.054] $south_y] -orientation MX
  set x [expr { $x + $slice_width + $channel }]
}
set column_x [expr { $x - $channel }]
set x $margin
foreach index {0 1 2} {
  place_macro -macro_name [[find_slice $index] getName] -location [list [snap $x 0.054] $north_y] -orientation R0
  set x [expr { $x + $slice_width + $channel }]
}
set x [expr { $column_x + $column_width }]
foreach index {6 7} {
  place_macro -macro_name [[find_slice $index] getName] -location [list [snap $x 0.054] $south_y] -orientation MX
  set x [expr { $x + $slice_width + $channel }]
}

# CHANNELS AND MARGINS
# Rows are kept only in the spine and the top column. Every top cell connects
# at the slices' spine edges, the PLL or the die pins by the spine, so the 10 um
# channels and the 1.5 um margin strips around the slice rows hold nothing the
# top needs. Left in, they took the overflow that the spine pushed out and the
# global placer diverged on these strips between the slices.
set column_east [expr { $column_x + $column_width }]
set south_edge [expr { $spine_low + 2.0 }]
set north_edge [expr { $north_y - 2.0 }]
cut_rows_in 0 0 $column_x $south_edge
cut_rows_in $column_east 0 $die_width $south_edge
cut_rows_in 0 $north_edge $die_width $die_height

# NOTCH
# Its west edge keeps one channel from slice 2; its south edge is the middle
# of the west spine, which leaves the spine 65 um tall below it. Rows stop one
# row short of its south edge: a row ending on that edge has its top rail
# centred on it, half inside the notch's routing blockage, and pdngen leaves
# that rail out (check_power_grid then found the row's cells and taps with no
# VSS path). The routing blockage starts one spacing of each layer inside the
# notch's west and south edges: flush with them, the router left M6 spacing
# violations between the blockage and wires to the notch pins on the edge.
set notch_x [snap [expr { $column_x + $channel }] 0.054]
set notch_y [snap [expr { $spine_low + $spine_notch }] 0.27]
cut_rows_in $notch_x [expr { $notch_y - 0.27 }] $die_width $die_height
odb::dbBlockage_create $block [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
  [$die xMax] [$die yMax]
block_routing $notch_x $notch_y $die_width $die_height M9 1

# PLL
# At the south edge in the middle of the top column, pins facing north. No
# cell within 8 um, and no signal wire over it below M8 but its own pins
# (the obstruction stops short of the pin strip on its north edge).
set pll [lindex [get_cells -hierarchical -filter "ref_name == cxe_pll" *] 0]
set pll_inst [$block findInst [get_full_name $pll]]
set pll_master [$pll_inst getMaster]
set pll_width [ord::dbu_to_microns [$pll_master getWidth]]
set pll_height [ord::dbu_to_microns [$pll_master getHeight]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pll_x [snap [expr { $column_x + ($column_width - $pll_width) / 2.0 }] 0.054]
place_macro -macro_name [$pll_inst getName] -location [list $pll_x $core_y] -orientation R0

# place_macro rounds to the routing grid, so the keep-outs follow the placed box.
set pll_box [$pll_inst getBBox]
set pll_x [ord::dbu_to_microns [$pll_box xMin]]
set pll_y [ord::dbu_to_microns [$pll_box yMin]]
set halo 8.0
cut_rows_in [expr { $pll_x - $halo }] 0 [expr { $pll_x + $pll_width + $halo }] [expr { $pll_y + $pll_height + $halo }]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr { $pll_x - $halo }]] [$die yMin] \
  [ord::microns_to_dbu [expr { $pll_x + $pll_width + $halo }]] [ord::microns_to_dbu [expr { $pll_y + $pll_height + $halo }]]
block_routing $pll_x $pll_y [expr { $pll_x + $pll_width }] [expr { $pll_y + $pll_height - 0.6 }] M7

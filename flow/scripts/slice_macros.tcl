# SLICE MACRO PLACEMENT
# The ports are on the south edge. Each table is a column on a long edge:
# the tag SRAM above the port band and the data SRAM on top of it. Every
# fakeram pin is on the macro's left edge, so the west column is mirrored (MY)
# to face the logic. The flit buffer sits at the north edge, far from the ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set port_band 14.04

proc place_ram { name_pattern x y orientation } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $name_pattern [$inst getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 910 "$name_pattern matches [llength $matches] macros"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if { $x < 0 } {
    set x [expr { -$x - $width }]
  }
  place_macro -macro_name [$inst getName] -location [list [expr { $core_x + $x }] [expr { $core_y + $y }]] \
    -orientation $orientation
  return [expr { $y + $height }]
}

# SEND TABLE, WEST EDGE
set top [place_ram *u_send_table.u_tag_sram* 0 $port_band MY]
place_ram *u_send_table.u_sum_sram* 0 $top MY

# RECEIVE TABLE, EAST EDGE
# A negative x counts from the east edge to the macro's far side. Positions
# are from the core's lower-left corner.
set top [place_ram *u_receive_table.u_tag_sram* -$core_width $port_band R0]
place_ram *u_receive_table.u_sum_sram* -$core_width $top R0

# FLIT BUFFER, NORTH EDGE
# place_macro rounds up to the 48 nm M4 pitch, so the flush y is rounded down
# to that pitch to keep the macro inside the core.
set flit_width 33.25
set flit_height 46.8
set flit_x [expr { round(($core_width - $flit_width) / 2.0 / 0.054) * 0.054 }]
set core_top [ord::dbu_to_microns [$core yMax]]
set flit_y [expr { floor(($core_top - $flit_height) / 0.048) * 0.048 - [ord::dbu_to_microns [$core yMin]] }]
place_ram *u_flit_buffer* $flit_x $flit_y R0

# PIN-EDGE BLOCKAGES
# Half-density strips in front of each SRAM's pin edge keep room for the
# hold buffers that every fakeram input needs.
set strip 5.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x_low [ord::dbu_to_microns [$box xMin]]
  set x_high [ord::dbu_to_microns [$box xMax]]
  set y_low [ord::dbu_to_microns [$box yMin]]
  set y_high [ord::dbu_to_microns [$box yMax]]
  if { [$inst getOrient] == "MY" } {
    set strip_low $x_high
    set strip_high [expr { $x_high + $strip }]
  } else {
    set strip_low [expr { $x_low - $strip }]
    set strip_high $x_low
  }
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $strip_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $strip_high] [ord::microns_to_dbu $y_high]]
  $blockage setMaxDensity 50
}

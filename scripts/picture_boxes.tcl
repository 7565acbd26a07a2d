read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line { kind box } {
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind block
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
    set kind tap
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out

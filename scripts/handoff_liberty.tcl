set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_LIB)
set parasitics $::env(HANDOFF_PARASITICS)
if { $corner ni {ss ff} } {
  error "handoff_liberty: no corner $corner"
}

# LIBRARIES
# One corner a session, because with both loaded every view gets the slow
# clock-to-output.
set other [expr { $corner == "ss" ? {*_FF_* *_ff.lib *_fast.lib} : {*_SS_* *_ss.lib *_slow.lib} }]
foreach lib $::env(HANDOFF_LIBS) {
  foreach pattern $other {
    if { [string match $pattern [file tail $lib]] } {
      error "handoff_liberty: $lib is not of the $corner corner"
    }
  }
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The routed top is read with its extracted SPEF and propagated clocks. A
# placed one (HANDOFF_PARASITICS=placement) gets estimated parasitics and
# ideal clocks.
if { $parasitics == "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
} else {
  read_spef $parasitics
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The committed SDC in func mode, except that the clock ports get no driving
# cell, because write_timing_model would count its delay into every arc.
set source [open $::env(HANDOFF_SDC) r]
set constraints [read $source]
close $source
set drive_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}
if { [llength [lsearch -all -exact [split $constraints "\n"] $drive_line]] != 1 } {
  error "handoff_liberty: $::env(HANDOFF_SDC) does not set the input drivers in exactly one line '$drive_line'"
}
set model_sdc [file join $::env(HANDOFF_WORK) lingcod_cxe_model_$corner.sdc]
set target [open $model_sdc w]
puts -nonewline $target [string map [list $drive_line "[string range $drive_line 0 end-1] -no_clocks\]"] $constraints]
close $target
set ::env(SIGNOFF_MODE) func
read_sdc $model_sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MODEL
write_timing_model -library_name lingcod_cxe_$corner -cell_name lingcod_cxe $output

set source [open $output r]
set model [read $source]
close $source
set arcs {}
foreach {match role} [regexp -all -inline {timing_type\s*:\s*"?(\w+)"?} $model] {
  dict incr arcs $role
}
set related [lsort -unique [regexp -all -inline {related_pin\s*:\s*"?[^";]+"?} $model]]
puts "handoff: $output: [llength [regexp -all -inline {\mpin\s*\(} $model]] pins, arcs by type $arcs"
puts "handoff: related pins: [join $related {, }]"

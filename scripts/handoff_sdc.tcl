set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUT)
set parasitics $::env(HANDOFF_PARASITICS)
if { $mode ni {func bypass shift} } {
  error "handoff_sdc: no mode $mode"
}

# LIBRARIES
# Both corners are loaded, so the port budgets' reference register is the one
# nearest the mean arrival at both.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)

# PARASITICS
if { $parasitics == "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The committed SDC is read in one mode and written back with every name
# resolved. The port budgets' reference registers become plain pin names, and
# nothing of the sign-off command's Tcl or of the other modes is left.
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $output

set source [open $output r]
set written [split [string trim [read $source]] "\n"]
close $source
set commands {}
foreach line $written {
  if { [regexp {^([a-z_]+)\s} $line -> command] } {
    dict incr commands $command
  }
}
puts "handoff: $output: mode $mode, [llength $written] lines, clocks [lmap clock [all_clocks] { get_name $clock }]"
puts "handoff: commands: $commands"
puts "handoff: reference pins: [lsort -unique [regexp -all -inline {\-reference_pin \S+ \S+} [join $written \n]]]"

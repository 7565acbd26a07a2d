read_db $::env(HANDOFF_DB)
set output $::env(HANDOFF_NETLIST)

# PHYSICAL CELLS
# Fillers, taps and other cells without signal pins are left out, as in the
# flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -regexp -not [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    if { [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}
set own_file [file join $::env(HANDOFF_WORK) [file tail $output].own]
write_verilog -remove_cells $physical $own_file

# BLOCK MODULES
# A hardened block's own netlist (HANDOFF_MODULES) goes in ahead of the
# level's module, so the block is a module here and not a cell.
set text ""
set modules {}
if { [info exists ::env(HANDOFF_MODULES)] } {
  foreach file $::env(HANDOFF_MODULES) {
    set source [open $file r]
    set module_text [read $source]
    close $source
    set defined [regexp -all -inline -line {^module\s+(\S+)} $module_text]
    if { [llength $defined] == 0 } {
      error "handoff_netlist: $file defines no module"
    }
    foreach {match name} $defined {
      lappend modules $name
    }
    append text $module_text
  }
}

set source [open $own_file r]
set own [read $source]
close $source
regexp -line {^module\s+(\S+)} $own -> top
foreach name $modules {
  if { ![regexp "\\m$name\\s+\\S+\\s*\\(" $own] } {
    error "handoff_netlist: $top instantiates no $name"
  }
}
append text $own
set target [open $output w]
puts -nonewline $target $text
close $target

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict incr blocks [[$inst getMaster] getName]
  }
}
puts "handoff: $output: modules [concat $modules $top], macro instances of $top $blocks, [llength $physical] physical-only masters left out"

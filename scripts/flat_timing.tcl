set failures 0

proc report { item ok detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc stop { detail } {
  puts "FAIL setup: $detail"
  exit 2
}

proc ps { value } {
  return [format %.1f $value]
}

# INPUTS
foreach name {FLAT_STAGE FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_WORK} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    stop "$name is not set"
  }
}
set stage $::env(FLAT_STAGE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if { $stage ni {placed routed} || $mode ni {func bypass shift} || $corner ni {slow fast} } {
  stop "no plan for stage $stage, mode $mode, corner $corner"
}

# One corner a session, so the other corner's views must not be in the list.
set libs [lsort -unique $::env(FLAT_LIBS)]
set other [expr { $corner == "slow" ? {*_FF_* *_ff.lib} : {*_SS_* *_ss.lib} }]
foreach lib $libs {
  if { ![file exists $lib] } {
    stop "missing library $lib"
  }
  foreach pattern $other {
    if { [string match $pattern [file tail $lib]] } {
      stop "library $lib is not of the $corner corner"
    }
  }
}

set work [file normalize $::env(FLAT_WORK)]
set reports [file join $work $stage]
file mkdir $reports

# LIBRARIES
# The slice is linked from its own netlist, never from its abstract, so paths
# run flat through every copy.
foreach lib $libs {
  read_liberty $lib
}
if { [llength [get_lib_cells -quiet */cxe_slice]] } {
  stop "a library defines cxe_slice, so the slices would be timed by their abstract"
}

# VIEWS
# A routed result is timed only from the flow's own netlists and extracted
# SPEF. A placed one gets netlists and estimated parasitics written here from
# its databases, once for both corners.
set levels {top slice}
if { $stage == "routed" } {
  foreach level $levels {
    foreach kind {SPEF NETLIST} {
      set name FLAT_[string toupper $level]_$kind
      if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
        stop "a routed result needs $name (netlist and extracted SPEF of each level)"
      }
      set views($level,[string tolower $kind]) [file normalize $::env($name)]
    }
  }
  set basis "routed, extracted parasitics"
} else {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    stop "PLATFORM_DIR is not set"
  }
  set view_script {
    foreach lib {@LIBS@} {
      read_liberty $lib
    }
    read_db @DB@
    source @RC@
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -regexp -not [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
        if { [llength $signals] == 0 } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical @NETLIST@.[pid]
    estimate_parasitics -placement -spef_file @SPEF@.[pid]
    file rename -force @NETLIST@.[pid] @NETLIST@
    file rename -force @SPEF@.[pid] @SPEF@
  }
  file mkdir [file join $work views]
  foreach level $levels {
    set name FLAT_[string toupper $level]_DB
    if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
      stop "$name is not set or missing"
    }
    set db [file normalize $::env($name)]
    set netlist [file join $work views $level.v]
    set spef [file join $work views $level.spef]
    set views($level,netlist) $netlist
    set views($level,spef) $spef
    if { [file exists $spef] && [file mtime $spef] >= [file mtime $db] && [file mtime $netlist] >= [file mtime $db] } {
      continue
    }
    set script_file [file join $work views $level.tcl]
    set script [open $script_file w]
    puts $script [string map [list @LIBS@ $libs @DB@ $db @RC@ $::env(PLATFORM_DIR)/setRC.tcl @NETLIST@ $netlist @SPEF@ $spef] $view_script]
    close $script
    if { [catch { exec openroad -exit -no_splash -threads 1 $script_file >& [file join $work views $level.log] } message] } {
      stop "writing the $level views from $db failed, see [file join $work views $level.log]"
    }
  }
  set basis "placed, estimated parasitics"
}

# A placed database has no clock tree, so its clocks stay ideal unless the
# caller asks for propagated ones.
if { [info exists flat_clocks] } {
  set propagate [expr { $flat_clocks == "propagated" }]
} else {
  set propagate [expr { $stage == "routed" }]
}
append basis [expr { $propagate ? ", propagated clocks" : ", ideal clocks" }]

# NETLISTS
read_verilog $views(slice,netlist)
read_verilog $views(top,netlist)
if { [catch { link_design lingcod_cxe } message] } {
  stop "lingcod_cxe did not link: $message"
}

set slices [get_cells -quiet -filter "ref_name == cxe_slice" {g_slice[*].u_slice}]
set modules [get_cells -quiet -filter "is_hierarchical == 1" $slices]
report link [expr { [llength $slices] == 8 && [llength $modules] == 8 }] \
  "[llength $modules] of [llength $slices] cxe_slice instances linked as modules, plan 8"

# PARASITICS
read_spef $views(top,spef)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $views(slice,spef)
}

# Drivers of constants and ports without loads have no parasitics to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S.*)$} $line -> name] } {
    continue
  }
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if { [llength $port] } {
    if { [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0 } {
      continue
    }
  } else {
    set pin [get_pins -quiet $name]
    if { [llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    # The clock tree's dummy loads (clkload*) drive a net with no other pin.
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
      set others [lsearch -all -inline -not -exact [lmap other [get_pins -quiet -of_objects $net] { get_full_name $other }] $name]
      if { [llength $net] == 0 || ([llength $others] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0) } {
        continue
      }
    }
  }
  lappend missing $name
}
report annotation [expr { [llength $missing] == 0 }] \
  "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4] ($basis)"

# CONSTRAINTS
# With a tree built the SDC counts port budgets from the propagated mean
# arrival at the port registers.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $propagate
if { [catch { read_sdc $::env(FLAT_SDC) } message] } {
  stop "reading $::env(FLAT_SDC) in mode $mode: $message"
}
if { $propagate } {
  set_propagated_clock [all_clocks]
}

# A port load set after the SPEF is timed wrongly until the SPEF is read
# again, so the top's is read a second time.
read_spef $views(top,spef)

if { [info exists flat_load_only] } {
  return
}

# SLACK
set report_file [file join $reports ${mode}_$corner.rpt]
set report_channel [open $report_file w]
puts $report_channel "lingcod_cxe flat, mode $mode, corner $corner ($basis)"
close $report_channel

# A register whose clock pin sees no rising edge is silently untimed. In shift
# ref_clk is held low and the PLL is idle, so its reference input is left out.
sta::worst_slack_cmd max
set unclocked {}
set registers {}
foreach pin [all_registers -clock_pins] {
  if { $mode != "shift" || [get_property [get_cells -of_objects $pin] ref_name] != "cxe_pll" } {
    lappend registers $pin
  }
}
foreach pin $registers {
  if { [get_property $pin arrival_max_rise] in {"" -INF INF} } {
    lappend unclocked [get_full_name $pin]
  }
}
report clocked/$mode/$corner [expr { [llength $unclocked] == 0 }] \
  "[llength $unclocked] of [llength $registers] register clock pins without a rising clock edge [lrange $unclocked 0 2]"

set sides [expr { $corner == "slow" ? {max min} : {min} }]
set boundary [get_pins -of_objects $slices]
foreach side $sides {
  set check [expr { $side == "max" ? "setup" : "hold" }]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  report $check/$mode/$corner [expr { $worst >= 0 }] "WNS [ps $worst] ps, TNS [ps $total] ps ($basis)"

  set paths [find_timing_paths -through $boundary -path_delay $side -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    report boundary_$check/$mode/$corner 0 "no constrained path crosses a slice boundary"
  } else {
    set path [lindex $paths 0]
    set boundary_worst [get_property $path slack]
    report boundary_$check/$mode/$corner [expr { $boundary_worst >= 0 }] \
      "worst [ps $boundary_worst] ps from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }

  report_wns -$side >> $report_file
  report_tns -$side >> $report_file
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end >> $report_file
  report_checks -through $boundary -path_delay $side -group_path_count 20 -sort_by_slack -format end >> $report_file
  report_checks -through $boundary -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew cap fanout} >> $report_file
}

puts "flat_timing $mode $corner: report in $report_file"
puts [expr { $failures ? "flat_timing: $failures FAILED" : "flat_timing: all passed" }]
exit [expr { $failures ? 1 : 0 }]

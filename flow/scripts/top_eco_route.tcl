# ROUTED ECO: ROUTING
# Routes the nets that the ECO (flow/scripts/top_eco.tcl) left without wires,
# from 5_4_eco.odb to 5_route.odb, puts the fillers back and gives the
# figures on the routed top's own extracted parasitics. Run by the Makefile
# (stage eco).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set eco_log [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
source [file join [file dirname [info script]] top_eco_figures.tcl]

# GUIDES
# Every net keeps its route guides. The router's first pass takes each net
# that has wires from those wires and the nets without wires from their
# guides.
set to_route 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 && [$net getWire] == "NULL" } {
    incr to_route
  }
}
puts $eco_log "nets without wires to route: $to_route; every net keeps its guides"
utl::info FLW 964 "ECO: $to_route nets without wires to route; every net keeps its guides"

# RELEASES
# Kept nets that earlier runs of this stage found stopping the router
# (ECO_RELEASE_NETS) lose their wires before the first attempt, so that the
# router need not fail on them first. With ECO_RELEASE_NETS=all every net
# loses its wires and is routed from its guides, as in the route stage: the
# router's first pass reworks every net in each of its windows anyway, and on
# the top of commit b50a9a1 it stopped with DRT-1231 on a kept net twice,
# half-way through the first pass and in the third.
if { [info exists ::env(ECO_RELEASE_NETS)] && $::env(ECO_RELEASE_NETS) eq "all" } {
  set released 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
      if { [llength [$net getGuides]] == 0 } {
        utl::error FLW 973 "ECO: net [$net getName] has wires but no guides"
      }
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts $eco_log "released before routing: all $released nets with wires"
} elseif { [info exists ::env(ECO_RELEASE_NETS)] } {
  foreach name $::env(ECO_RELEASE_NETS) {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0 } {
      utl::error FLW 972 "ECO: net $name has no wires and guides to release"
    }
    odb::dbWire_destroy [$net getWire]
    puts $eco_log "released before routing: $name"
  }
}

# ROUTING
# A kept net's wire can stop the router on a pin whose access points all lie
# outside the router's window (DRT-1231), on nets that the ECO did not touch.
# Such a net loses its wires, keeps its guides and is routed again like the
# changed nets; the router then starts again, at most ECO_ROUTE_ATTEMPTS
# times in all. Each released net goes to the report.
set_propagated_clock [all_clocks]
set attempts [expr { [info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 6 }]
for { set attempt 1 } { 1 } { incr attempt } {
  # The error's own text is only its code; the pin is in the logged message.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64 \
      -drc_report_iter_step 1
  } message]
  set logged [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $logged]
  if { $attempt >= $attempts || $message ne "DRT-1231" || [llength $found] == 0 } {
    utl::error FLW 968 "ECO detailed route, attempt $attempt, stopped: $message"
  }
  # The logged name keeps the database's escapes.
  set pin_name [lindex $found end]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 969 "ECO detailed route: no instance for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
  if { $net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0 } {
    utl::error FLW 970 "ECO detailed route: pin $pin_name has no routed net with guides to release"
  }
  odb::dbWire_destroy [$net getWire]
  puts $eco_log "attempt $attempt: DRT-1231 on $pin_name; net [$net getName] released"
  utl::warn FLW 971 "ECO detailed route, attempt $attempt: DRT-1231 on $pin_name; net [$net getName] loses its wires and is routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
# The database is written before extraction, which rewrites its wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef_out $::env(RESULTS_DIR)/5_4_eco_out.spef
write_spef $eco_spef_out
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef_out
}
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
eco_figures "after routing"
close $eco_log

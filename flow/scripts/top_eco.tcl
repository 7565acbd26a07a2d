# ROUTED ECO
# Repairs what the routed top still misses on its own extracted parasitics:
# slew and capacitance first, then hold, then setup where hold repair left
# room. Every cell that was routed keeps its place; only new and resized cells
# are legalised, and only nets whose pins changed lose their wires and are
# routed again, by global route in incremental mode and the detailed router.
# Run by the Makefile (stage eco_edit) between detailed route and the final
# report, from 5_3_fillcell.odb, after flow/scripts/top_eco_rc.tcl has written
# the parasitics it reads. It writes 5_4_eco.odb, with the new nets' route
# guides and without fillers, which flow/scripts/top_eco_route.tcl (stage eco)
# routes into 5_route.odb; each can be run again from its input.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_report $::env(REPORTS_DIR)/5_4_eco.rpt
set eco_dry [expr { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) }]

# PARASITICS
# Extracted from the routed wires in a session of their own
# (top_eco_rc.tcl), since extraction rewrites the wires that the detailed
# router later reads, and read at each corner, as the final report does.
set eco_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
if { ![file exists $eco_spef] } {
  utl::error FLW 966 "ECO parasitics $eco_spef missing: run flow/scripts/top_eco_rc.tcl first"
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival on the routed
# tree, so the project's constraints are read again over the flow's.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

source [file join [file dirname [info script]] top_eco_figures.tcl]
set eco_log [open $eco_report w]
puts $eco_log "# Routed ECO of [clock format [clock seconds] -gmt 1] (written by flow/scripts/top_eco.tcl)"
eco_figures "before"

# SNAPSHOT
# Each signal net's pins, with each instance's master, place and orientation.
# A net whose record changes has lost its route.
proc net_record { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set net_before [$net getName] [net_record $net]
  }
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The platform bars every *xp* cell, among them the HB delay cells, so hold
# repair after the tree could only string BUFx2 cells. Here the delay cells
# are free.
remove_fillers
# Global route reads its layers and adjustments from the session, so the
# global-route stage's settings (top_grt_pre.tcl) are given again.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_design -verbose -slew_margin 10 -cap_margin 10
eco_figures "after repair_design"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_passes $::env(ECO_HOLD_PASSES) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
eco_figures "after hold repair"
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_iterations $::env(TOP_REPAIR_ITERATIONS) -verbose
eco_figures "after setup repair"

# LEGALISATION
# Cells that were there before with the same master are locked, so that new
# and resized cells take the free sites. Where that leaves a cell without a
# legal site, a second pass with every cell free moves only the neighbours it
# needs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $inst_before $name] && [dict get $inst_before $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set first_pass [catch { detailed_placement; check_placement } message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { $first_pass } {
  utl::warn FLW 963 "legalisation with the routed cells locked failed ($message); legalising again with every cell free"
  puts $eco_log "legalisation with the routed cells locked failed; legalised again with every cell free"
  detailed_placement
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $net_before $name] } {
    continue
  }
  if { [dict get $net_before $name] ne [net_record $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
# Fillers were removed above and are placed again after routing.
set new_insts 0
foreach inst [$block getInsts] {
  if { ![dict exists $inst_before [$inst getName]] } {
    incr new_insts
  }
}
puts $eco_log "cells added: $new_insts; routed nets whose pins changed: $changed"
utl::info FLW 961 "ECO: $new_insts cells added, $changed routed nets lost their wires"

if { $eco_dry } {
  close $eco_log
  utl::info FLW 962 "ECO_DRY_RUN: stopped before routing, nothing written"
  exit
}

# GUIDES
# Incremental global route gives guides to the nets that lost their wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
close $eco_log
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

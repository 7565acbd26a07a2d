# LAYER ADJUSTMENT
# With the platform's 0.25 on every layer the first detailed-route pass of
# the rebuild left 85,316 violations, most of them on M2 (eolKeepOut, shorts,
# end-of-line), after 135 minutes at seven threads, while M5 carried 10% of
# its capacity and M7 1% (runs/19_fresh_rebuild.rst). M2 and M3 are kept for
# pin access and short hops; the rest goes up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK LAYERS
# The tree and its levelling are balanced on an M5 wire estimate, yet the
# routed top of commit 38bd8e0 carried 87% of its clock wire on M2 and M3
# (24% and 63% of 1.13 m in its DEF), at about twice M5's resistance. Its
# register arrivals spread 227 ps after routing against 96 ps at the tree
# stage, and its worst hold path at FF went through four wire-repair buffers
# on M2 and M3 (236 ps of skew). Clock nets are routed on M4 to M7.
set_routing_layers -clock M4-M7

# SLICE PIN BUFFERS
# A net that reaches the same pin of several slices has all its pins on one
# line, the slice row's spine edge, so its Steiner tree ran along the row of
# pins, inside the gcells that the slices block. That held 78% of the first
# global route's overflow (runs/17_top_global_route.rst). Each such slice pin
# gets a buffer of its own in front of it, and the nets' buffers are set back
# from the edge in steps, so the shared trunks spread over the spine's height.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set setback_first [ord::microns_to_dbu 1.5]
set setback_step [ord::microns_to_dbu 1.5]
set setback_levels 20
set shared_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "cxe_slice" && [$iterm isInputSignal] } {
      lappend slice_pins $iterm
    }
  }
  if { [llength $slice_pins] > 1 } {
    lappend shared_nets [list $net $slice_pins]
  }
}

set net_index 0
set buffer_index 0
foreach shared $shared_nets {
  lassign $shared net slice_pins
  set setback [expr { $setback_first + ($net_index % $setback_levels) * $setback_step }]
  incr net_index
  foreach iterm $slice_pins {
    set slice_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    if { [$slice_box yMax] - $y < $y - [$slice_box yMin] } {
      set y [expr { [$slice_box yMax] + $setback }]
    } else {
      set y [expr { [$slice_box yMin] - $setback }]
    }
    set buffer [odb::dbInst_create $block $pin_buffer slice_pin_buffer_$buffer_index]
    set pin_net [odb::dbNet_create $block slice_pin_$buffer_index]
    incr buffer_index
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 950 "$buffer_index slice pin buffers on [llength $shared_nets] shared nets"
estimate_parasitics -placement

# REPAIR MARGINS
# Repair after global route left no slew miss on its own estimate, yet the
# routed top of commit 38bd8e0 had 902 pins over the 320 ps limit at SS in
# sign-off's extraction (runs/22_top_first_signoff.rst), worst 793 ps on a
# slice pin buffer's input. Repair aims 30% under the slew limit and 20% under
# the capacitance limit.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20

# SLEW AND CAPACITANCE REPAIR, BEFORE GLOBAL ROUTE
# The constraints hold scan_en and test_mode by case analysis in func, so the
# resizer leaves both nets alone, and scan_en would reach every top scan flop
# straight from its port. They are repaired here with the case analysis
# lifted, as in the slice, together with every other net, on placement
# parasitics and with the margins above.
# The flow's repair after global route re-routes each net it touches: with
# the margins it took 51 minutes on the rebuild of commit 0bba32c
# (runs/23_top_rebuild_global_route.rst) and had covered 83,000 of 157,000
# nets after 80 minutes on the placement of commit e9fee14
# (runs/25_new_layout_fixes.rst). It is left out below; what the estimate
# here misses is repaired on the routed top's extracted parasitics in the
# routed ECO (top_eco.tcl), which checks every net.
# Wires are cut at 100 um. The worst setup path of the routed top of commit
# b50a9a1 ran through two single-driver nets spanning 166 and 188 um along
# the spine's south edge. Extracted, they loaded their drivers with 69 and
# 52 fF, where the estimate's 0.173 fF/um over the span gives about 30 fF,
# and their stages took 411 and 256 ps.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 100
set_case_analysis 0 $test_ports

detailed_placement
check_placement -verbose

# TIMING REPAIR
source [file join [file dirname [info script]] top_repair_bound.tcl]

# NO REPAIR_DESIGN AFTER GLOBAL ROUTE
# See SLEW AND CAPACITANCE REPAIR above.
proc repair_design_helper { } {
  utl::info FLW 951 "repair_design after global route left out: done before it on placement parasitics, and in the routed ECO"
}

# SETUP ONLY
# Hold is repaired at the tree stage. After global route the hold repair found
# 9,201 endpoints (-79.3 ps, mostly input port registers) and fixed about one
# a second, which would have taken hours, so this stage repairs setup only and
# the hold left over is read from the reports.
# The setup repair keeps every buffer. On the layout of commit 8bb508d it
# removed 203, and after it 127 nets had a load more than 100 um from their
# driver in spite of the wire cut above, among them the 246 um net of the
# worst path (a slice's hash_seed input, 350 ps on one stage).
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -max_iterations $::env(TOP_REPAIR_ITERATIONS) -setup -skip_buffer_removal {*}$args
}

# SUPPLY CONNECTIONS
set pll_name [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == cxe_pll" *] 0]]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern [string map {. \\. [ \\[ ] \\]} $pll_name] -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 where the top has cells; M7
# straps reach down to the slices' M6 pins. The M8 and M9 mesh lies over the
# whole die with each net's M9 straps 50 um apart and the two nets 25 um
# apart, under the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 12.5 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 24.2 -nets {VDD VSS}

# V6 arrays need a wider cut pitch than pdngen's default (V6 spacing), and so do V8 arrays.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cxe_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# PLL SUPPLY
# VDDPLL and VSS are M8 bars on the PLL; its own M9 straps over it carry
# VDDPLL from its two bumps, and the core mesh keeps clear of it.
define_pdn_grid -name pll -voltage_domains CORE -macro -cells cxe_pll -halo {8.0 8.0 8.0 8.0} -grid_over_boundary
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 4.0 -pitch 11.2 -offset 2.0 -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

# PLL GROUND TIE
# pdngen keeps the macro grid inside the PLL and the core grid outside its
# halo, so the PLL's VSS would be left as an island. Two of its VSS M9 straps
# (centres 7.6 and 18.8 um from the PLL's left edge) are drawn here before
# pdngen and run up to the first core M8 VSS strap (43.49 to 45.09 um);
# pdngen takes them in place of its own straps and puts V8 arrays at both ends.
set pll_box [[[ord::get_db_block] findInst $pll_name] getBBox]
set tie_wire [odb::dbSWire_create [[ord::get_db_block] findNet VSS] ROUTED]
foreach centre {7.6 18.8} {
  set x_low [expr {[$pll_box xMin] + [ord::microns_to_dbu [expr {$centre - 0.8}]]}]
  odb::dbSBox_create $tie_wire [[ord::get_db_tech] findLayer M9] \
    $x_low [expr {[$pll_box yMin] + [ord::microns_to_dbu 6.56]}] \
    [expr {$x_low + [ord::microns_to_dbu 1.6]}] [ord::microns_to_dbu 45.09] STRIPE
}

# MODE
set cxe_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set cxe_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set cxe_mode $::SIGNOFF_MODE
}
if {$cxe_mode ni {func bypass shift}} {
  error "lingcod_cxe.sdc: no mode $cxe_mode"
}

# Pins of the clock block by instance path, so the same lines serve flat and hierarchical netlists.
proc cxe_clock_pin {path pin} {
  foreach name [list [join $path /] [join $path .]] {
    set cells [get_cells -quiet $name]
    if {[llength $cells] == 1} {
      return [get_pins [get_full_name $cells]/$pin]
    }
  }
  error "lingcod_cxe.sdc: no instance [join $path /]"
}

# ENGINE CLOCK
# Created on the PLL output pin, because the PLL view has no arc from its reference.
if {$cxe_mode eq "func"} {
  create_clock -name clk_eng -period 1111 [cxe_clock_pin {u_clocks u_pll} clk_out]
}

# REFERENCE CLOCK
if {$cxe_mode in {func bypass}} {
  create_clock -name clk_ref -period 10000 [get_ports ref_clk]
}

# TEST CLOCK
if {$cxe_mode eq "shift"} {
  create_clock -name clk_test -period 10000 [get_ports test_clk]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# pll_bypass and test_mode are static pins and select the clocks of each mode.
# scan_en is held by the tester: 1 through shift, 0 in functional operation.
# The clock pin that a mode does not use is held low on the board.
# test_mode is also the SE pin of every clock gate, the engine's among them, and
# the timer passes no clock edge through a gate whose SE is held at 1. In shift
# the case analysis therefore goes on the select pins of the two test
# multiplexers only. The gates then pass test_clk as SE at 1 does on silicon,
# and the port is timed as a static input below.
switch $cxe_mode {
  func {
    set_case_analysis 0 [get_ports pll_bypass]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_clk]
  }
  bypass {
    set_case_analysis 1 [get_ports pll_bypass]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_clk]
  }
  shift {
    foreach mux {u_ref_mux u_test_mux} {
      set_case_analysis 1 [cxe_clock_pin [list u_clocks $mux u_select_inverter] A]
      set_case_analysis 1 [cxe_clock_pin [list u_clocks $mux u_and_or] A2]
    }
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports ref_clk]
  }
}

# The timer passes clk_ref through the bypass multiplexer although its select is held,
# because it takes the and-or cell for a clock gate. The unselected arc is cut by name.
if {$cxe_mode eq "func"} {
  set_disable_timing -from A1 -to Y [get_cells -of_objects [cxe_clock_pin {u_clocks u_bypass_mux u_and_or} Y]]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only and the PLL view is an estimate, so both get 10%.
# The SRAM views are present at this level only when the slices are read flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */cxe_pll]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */cxe_pll]
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" host_*]

# PORT CLOCK
# Every data port is registered next to its pin on the engine clock of the mode.
switch $cxe_mode {
  func {
    set port_clock clk_eng
    set port_period 1111
  }
  bypass {
    set port_clock clk_ref
    set port_period 10000
  }
  shift {
    set port_clock clk_test
    set port_period 10000
  }
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# HOST STREAMS
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
if {$cxe_mode eq "shift"} {
  set host_delay [expr {$port_period / 2}]
} else {
  set host_delay 555
}
set_input_delay {*}$outside -max $host_delay $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $host_delay $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# NETWORK FLITS
set net_inputs [get_ports -filter "direction == input" net_*]
set net_outputs [get_ports -filter "direction == output" net_*]
if {$cxe_mode eq "shift"} {
  set net_delay [expr {$port_period / 2}]
} else {
  set net_delay 445
}
set_input_delay {*}$outside -max $net_delay $net_inputs
set_input_delay {*}$outside -min 0 $net_inputs
set_output_delay {*}$outside -max $net_delay $net_outputs
set_output_delay {*}$outside -min 0 $net_outputs

# SCAN PORTS
set scan_delay [expr {$port_period / 2}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# NEIGHBOUR CLOCKS
# The gated engine clock leaves for the DMA bridge and the transport engine. As data
# on the port it must arrive within the 600 ps insertion target of the tree, so the
# maximum counts from the ideal edge. The neighbours clock their side of the port
# budgets from it, so it must not arrive before the port registers' mean clock
# arrival, which the minimum counts from.
# Each edge of the output is checked against the same edge of the clock, so the
# falling edge is not held to the next rising edge half a period early.
set clock_outputs [get_ports {eng_clk_west eng_clk_notch}]
set clock_output_delay [expr {$port_period - 600}]
set_output_delay -clock $port_clock -max $clock_output_delay -rise $clock_outputs
set_output_delay {*}$outside -min 0 -rise $clock_outputs
set_output_delay -clock $port_clock -clock_fall -max $clock_output_delay -fall -add_delay $clock_outputs
set_output_delay {*}$outside -clock_fall -min 0 -fall -add_delay $clock_outputs

# ASYNCHRONOUS INPUTS
# Resets are bounded to one period of the engine clock of the mode and have no hold
# check. Each reaches only a synchronizer (eng_rst_n its first stage) or the
# asynchronous clears of both stages, where the second stage covers removal.
set_input_delay -clock $port_clock 0 [get_ports {ref_rst_n eng_rst_n}]
set_max_delay -ignore_clock_latency $port_period -from [get_ports {ref_rst_n eng_rst_n}]
set_false_path -hold -from [get_ports {ref_rst_n eng_rst_n}]

# In shift pll_bypass is not held, and it reaches only the clock-good register of the
# reference domain, whose value the clock gate ignores in test mode. test_mode is held
# at 1 by the tester and reaches the clock gates' SE pins and the engine clear. Both
# are static, so they are bounded to one period with no hold check.
if {$cxe_mode eq "shift"} {
  set static_inputs [get_ports {pll_bypass test_mode}]
  set_input_delay -clock $port_clock 0 $static_inputs
  set_max_delay -ignore_clock_latency $port_period -from $static_inputs
  set_false_path -hold -from $static_inputs
}

# CLOCK CROSSINGS
# Two kinds of path run from clk_ref to clk_eng: the clock-good bit into its two-flop
# synchronizer, and the PLL lock output into the asynchronous clears of the engine
# synchronizers. Both are bounded to one engine period and have no hold check,
# because the clocks are asynchronous.
if {$cxe_mode eq "func"} {
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_ref] -to [get_clocks clk_eng]
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_eng]
}

# The only paths from clk_eng to clk_ref are scan links into the reference flops' scan
# inputs, which scan_en holds off in func. Their edges are 1 ps apart in the common
# period, so they get the same one-period bound instead.
if {$cxe_mode eq "func"} {
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_eng] -to [get_clocks clk_ref]
  set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_ref]
}

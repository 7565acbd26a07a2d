# MODE
set cxe_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set cxe_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set cxe_mode $::SIGNOFF_MODE
}
if {$cxe_mode ni {func shift}} {
  error "cxe_slice.sdc: no mode $cxe_mode"
}

# CLOCK
if {$cxe_mode eq "func"} {
  set slice_clock clk_eng
  set slice_period 1111
} else {
  set slice_clock clk_test
  set slice_period 10000
}
create_clock -name $slice_clock -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
# test_mode and scan_en come from top pins that the tester holds in each mode.
# In the slice test_mode drives only the SE pins of the clock gates. The timer
# passes no clock edge through a gate whose SE is held at 1, so in shift it is
# left free: every gate then passes the test clock, as SE at 1 does on silicon,
# and the pin is timed as a data input against the gates.
if {$cxe_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10%.
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# Sign-off drives clk like the data inputs. The flow leaves it undriven, because
# the timing views written from this file would count the driver into every arc.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port is registered inside the slice and again in the branch tap or
# record register beside it, so the outside part of a port path is one flop, a
# short wire and a few buffers. We give that outside part 60% of the period on
# inputs and on outputs (667 ps at 1,111 ps), which leaves the slice 444 ps for its
# own buffering and setup, or for clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]
set port_delay [expr {round(0.6 * $slice_period)}]

set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

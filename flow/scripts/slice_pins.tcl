# SLICE PINS
# Every port is on the south (spine) edge, grouped by where its logic sits:
# records and static settings by the send table (west), flits out and test
# in the middle with the clock at its centre, flits in and rows by the
# receive table (east).
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set west_end [expr { $die_width * 0.31 }]
set east_start [expr { $die_width * 0.62 }]

place_pin -pin_name clk -layer M5 -location [list [expr { $die_width / 2.0 }] 0] -pin_size {0.024 0.5} -force_to_die_boundary

set_io_pin_constraint -region bottom:0-$west_end \
  -pin_names {record_valid record_data* record_credit hash_seed* local_rank* slice_id* flush_valid flush_context*}
set_io_pin_constraint -region bottom:$west_end-$east_start \
  -pin_names {flit_out_valid flit_out_data* flit_out_credit rst_n test_mode scan_en scan_in* scan_out* send_context_busy* recv_context_busy*}
set_io_pin_constraint -region bottom:$east_start-$die_width \
  -pin_names {flit_in_valid flit_in_data* flit_in_credit row_valid row_data* row_credit}

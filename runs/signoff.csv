name,figure,value
cxe_slice,bench_adder_lanes,4
cxe_slice,bench_cycles,9350
cxe_slice,bench_host_records_per_kcycle,3605
cxe_slice,bench_recv_aggregate_records_per_kcycle,2637
cxe_slice,bench_recv_records_per_kcycle,498
cxe_slice,bench_same_key_records_per_kcycle,250
cxe_slice,bench_send_records_per_kcycle,499
cxe_slice,cell_area_um2,7683.08
cxe_slice,core_area_um2,24275.1
cxe_slice,die_area_um2,24618
cxe_slice,excepted_endpoints,0
cxe_slice,exceptions,3
cxe_slice,hold_slack_ns,0.007475
cxe_slice,period_ns,1.111
cxe_slice,power_mw,34.1454
cxe_slice,setup_slack_ns,0.010091
cxe_slice,synth_cells,46621
cxe_slice,timed_endpoints,39624
cxe_slice,wire_length_um,410322
lingcod_cxe,cell_area_um2,25475.6
lingcod_cxe,core_area_um2,406470
lingcod_cxe,die_area_um2,407898
lingcod_cxe,excepted_endpoints,406
lingcod_cxe,exceptions,21
lingcod_cxe,hold_slack_ns,-0.106086
lingcod_cxe,max_delays_ns,11.111
lingcod_cxe,period_ns,10
lingcod_cxe,power_mw,332.232
lingcod_cxe,setup_slack_ns,-0.277018
lingcod_cxe,synth_cells,123967
lingcod_cxe,timed_endpoints,232793
lingcod_cxe,wire_length_um,2.43417e+06

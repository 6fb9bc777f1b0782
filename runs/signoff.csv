name,figure,value
bellis_gmp,bench_slots,77
bellis_gmp,cell_area_um2,16728.4
bellis_gmp,core_area_um2,32237.6
bellis_gmp,die_area_um2,33024.6
bellis_gmp,excepted_endpoints,2172
bellis_gmp,exceptions,17
bellis_gmp,hold_slack_ns,0.009556
bellis_gmp,max_delays_ns,0.64
bellis_gmp,period_ns,0.64
bellis_gmp,power_mw,203.127
bellis_gmp,setup_slack_ns,0.032534
bellis_gmp,synth_cells,92686
bellis_gmp,timed_endpoints,91254
bellis_gmp,wire_length_um,892513

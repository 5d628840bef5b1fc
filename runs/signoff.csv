name,figure,value
dalea_brg,bench_packet_cycles,769
dalea_brg,bench_queue_peak,1
dalea_brg,cell_area_um2,651338
dalea_brg,core_area_um2,5.87814e+06
dalea_brg,die_area_um2,5.99534e+06
dalea_brg,excepted_endpoints,1822
dalea_brg,exceptions,19
dalea_brg,hold_slack_ns,0.056968
dalea_brg,max_delays_ns,12.8
dalea_brg,period_ns,12.8
dalea_brg,power_mw,144.241
dalea_brg,setup_slack_ns,-0.030926
dalea_brg,synth_cells,37647
dalea_brg,timed_endpoints,52508
dalea_brg,wire_length_um,4.20141e+06

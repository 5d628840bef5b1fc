name,figure,value
dalea_brg,bench_lp_gaps_checked,12
dalea_brg,bench_packet_cycles,769
dalea_brg,bench_queue_peak,1
dalea_brg,cell_area_um2,749710
dalea_brg,core_area_um2,5.87814e+06
dalea_brg,die_area_um2,5.99534e+06
dalea_brg,excepted_endpoints,2946
dalea_brg,exceptions,19
dalea_brg,hold_slack_ns,0.092599
dalea_brg,max_delays_ns,12.8
dalea_brg,period_ns,12.8
dalea_brg,power_mw,157.035
dalea_brg,setup_slack_ns,0.371294
dalea_brg,synth_cells,44201
dalea_brg,timed_endpoints,52930
dalea_brg,wire_length_um,7.23042e+06
dalea_brg_83mhz,bench_lp_gaps_checked,12
dalea_brg_83mhz,bench_packet_cycles,769
dalea_brg_83mhz,bench_queue_peak,1
dalea_brg_83mhz,cell_area_um2,749710
dalea_brg_83mhz,core_area_um2,5.87814e+06
dalea_brg_83mhz,die_area_um2,5.99534e+06
dalea_brg_83mhz,excepted_endpoints,2946
dalea_brg_83mhz,exceptions,19
dalea_brg_83mhz,hold_slack_ns,0.092599
dalea_brg_83mhz,max_delays_ns,12
dalea_brg_83mhz,period_ns,12
dalea_brg_83mhz,power_mw,161.709
dalea_brg_83mhz,setup_slack_ns,-0.142876
dalea_brg_83mhz,synth_cells,44201
dalea_brg_83mhz,timed_endpoints,52930
dalea_brg_83mhz,wire_length_um,7.23042e+06

name,figure,value
dalea_brg,bench_lp_gaps_checked,12
dalea_brg,bench_packet_cycles,769
dalea_brg,bench_queue_peak,1
dalea_brg,cell_area_um2,716498
dalea_brg,core_area_um2,5.87814e+06
dalea_brg,die_area_um2,5.99534e+06
dalea_brg,excepted_endpoints,2966
dalea_brg,exceptions,19
dalea_brg,hold_slack_ns,0.085405
dalea_brg,max_delays_ns,12.8
dalea_brg,period_ns,12.8
dalea_brg,power_mw,153.61
dalea_brg,setup_slack_ns,0.430557
dalea_brg,synth_cells,41977
dalea_brg,timed_endpoints,51620
dalea_brg,wire_length_um,6.88752e+06
dalea_brg_83mhz,bench_lp_gaps_checked,12
dalea_brg_83mhz,bench_packet_cycles,769
dalea_brg_83mhz,bench_queue_peak,1
dalea_brg_83mhz,cell_area_um2,716498
dalea_brg_83mhz,core_area_um2,5.87814e+06
dalea_brg_83mhz,die_area_um2,5.99534e+06
dalea_brg_83mhz,excepted_endpoints,2966
dalea_brg_83mhz,exceptions,19
dalea_brg_83mhz,hold_slack_ns,0.085405
dalea_brg_83mhz,max_delays_ns,12
dalea_brg_83mhz,period_ns,12
dalea_brg_83mhz,power_mw,158.211
dalea_brg_83mhz,setup_slack_ns,-0.087915
dalea_brg_83mhz,synth_cells,41977
dalea_brg_83mhz,timed_endpoints,51620
dalea_brg_83mhz,wire_length_um,6.88752e+06

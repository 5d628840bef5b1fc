name,figure,value
dalea_brg,bench_packet_cycles,769
dalea_brg,bench_queue_peak,1
dalea_brg,cell_area_um2,688706
dalea_brg,core_area_um2,5.87814e+06
dalea_brg,die_area_um2,5.99534e+06
dalea_brg,excepted_endpoints,2364
dalea_brg,exceptions,19
dalea_brg,hold_slack_ns,0.100286
dalea_brg,max_delays_ns,12.8
dalea_brg,period_ns,12.8
dalea_brg,power_mw,147.02
dalea_brg,setup_slack_ns,0.033607
dalea_brg,synth_cells,38414
dalea_brg,timed_endpoints,53777
dalea_brg,wire_length_um,6.01892e+06
dalea_brg-eco,bench_packet_cycles,769
dalea_brg-eco,bench_queue_peak,1
dalea_brg-eco,cell_area_um2,689158
dalea_brg-eco,core_area_um2,5.87814e+06
dalea_brg-eco,die_area_um2,5.99534e+06
dalea_brg-eco,excepted_endpoints,2364
dalea_brg-eco,exceptions,19
dalea_brg-eco,hold_slack_ns,0.100286
dalea_brg-eco,max_delays_ns,12.8
dalea_brg-eco,period_ns,12.8
dalea_brg-eco,power_mw,147.043
dalea_brg-eco,setup_slack_ns,0.033614
dalea_brg-eco,synth_cells,38487
dalea_brg-eco,timed_endpoints,53777
dalea_brg-eco,wire_length_um,6.02064e+06
dalea_brg_83mhz,bench_lp_gaps_checked,12
dalea_brg_83mhz,bench_packet_cycles,769
dalea_brg_83mhz,bench_queue_peak,1
dalea_brg_83mhz,cell_area_um2,692125
dalea_brg_83mhz,core_area_um2,5.87814e+06
dalea_brg_83mhz,die_area_um2,5.99534e+06
dalea_brg_83mhz,excepted_endpoints,2356
dalea_brg_83mhz,exceptions,19
dalea_brg_83mhz,hold_slack_ns,0.09764
dalea_brg_83mhz,max_delays_ns,12
dalea_brg_83mhz,period_ns,12
dalea_brg_83mhz,power_mw,151.367
dalea_brg_83mhz,setup_slack_ns,-0.888457
dalea_brg_83mhz,synth_cells,38577
dalea_brg_83mhz,timed_endpoints,53773
dalea_brg_83mhz,wire_length_um,6.15812e+06

name,figure,value
nooksack_dll,bench_cycles,3240
nooksack_dll,bench_mbist_cycles,5129
nooksack_dll,bench_replay_start_cycles,9
nooksack_dll,bench_rx_cycles_per_tlp,17.69
nooksack_dll,bench_tx_cycles_per_tlp,18
nooksack_dll,bench_vc_switch_idle_cycles,0
nooksack_dll,cell_area_um2,1.40224e+06
nooksack_dll,core_area_um2,2.98253e+06
nooksack_dll,die_area_um2,3.05939e+06
nooksack_dll,excepted_endpoints,1738
nooksack_dll,exceptions,22
nooksack_dll,hold_slack_ns,0.05905
nooksack_dll,max_delays_ns,25.2727
nooksack_dll,period_ns,7.2727
nooksack_dll,power_mw,138.749
nooksack_dll,setup_slack_ns,0.279607
nooksack_dll,synth_cells,112085
nooksack_dll,timed_endpoints,97892
nooksack_dll,wire_length_um,5.7586e+06

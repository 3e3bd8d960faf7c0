name,figure,value
octans_encap,bench_full_option_cycles,7
octans_encap,bench_saturated_end_ns,7465.96
octans_encap,bench_saturated_start_ns,2568.68
octans_encap,bench_tx_line_rate_pct,100
octans_encap,cell_area_um2,11221.5
octans_encap,core_area_um2,33547.5
octans_encap,die_area_um2,37601
octans_encap,excepted_endpoints,4700
octans_encap,exceptions,23
octans_encap,hold_slack_ns,0.008097
octans_encap,max_delays_ns,11.1035
octans_encap,period_ns,0.941176
octans_encap,power_mw,84.8269
octans_encap,setup_slack_ns,0.010247
octans_encap,synth_cells,67816
octans_encap,timed_endpoints,64908
octans_encap,wire_length_um,683072
octans_encap_desc_framing,bench_full_option_cycles,7
octans_encap_desc_framing,bench_saturated_end_ns,7465.96
octans_encap_desc_framing,bench_saturated_start_ns,2568.68
octans_encap_desc_framing,bench_tx_line_rate_pct,100
octans_encap_desc_framing,cell_area_um2,11227.4
octans_encap_desc_framing,core_area_um2,33547.5
octans_encap_desc_framing,die_area_um2,37601
octans_encap_desc_framing,excepted_endpoints,4716
octans_encap_desc_framing,exceptions,23
octans_encap_desc_framing,hold_slack_ns,0.008098
octans_encap_desc_framing,max_delays_ns,11.1035
octans_encap_desc_framing,period_ns,0.941176
octans_encap_desc_framing,power_mw,84.8359
octans_encap_desc_framing,setup_slack_ns,0.010374
octans_encap_desc_framing,synth_cells,68020
octans_encap_desc_framing,timed_endpoints,64928
octans_encap_desc_framing,wire_length_um,683839

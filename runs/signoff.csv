name,figure,value
icecap_crx,bench_adc_to_tuning_cycles,8
icecap_crx,bench_symbols_per_kcycle,4000
icecap_crx,cell_area_um2,1.12874e+06
icecap_crx,core_area_um2,2.52458e+06
icecap_crx,die_area_um2,2.54948e+06
icecap_crx,excepted_endpoints,242
icecap_crx,exceptions,39
icecap_crx,hold_slack_ns,0.051265
icecap_crx,max_delays_ns,35.272
icecap_crx,period_ns,7.272
icecap_crx,power_mw,108.35
icecap_crx,setup_slack_ns,0.06556
icecap_crx,synth_cells,131661
icecap_crx,timed_endpoints,40743
icecap_crx,wire_length_um,3.11738e+06

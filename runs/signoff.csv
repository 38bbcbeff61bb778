name,figure,value
kauai_dsp,bench_fir128_cycles_per_output,130
kauai_dsp,cell_area_um2,526675
kauai_dsp,core_area_um2,1.81837e+06
kauai_dsp,die_area_um2,1.88749e+06
kauai_dsp,excepted_endpoints,376
kauai_dsp,exceptions,16
kauai_dsp,hold_slack_ns,0.055436
kauai_dsp,max_delays_ns,8
kauai_dsp,period_ns,8.333
kauai_dsp,power_mw,30.2622
kauai_dsp,setup_slack_ns,0.292301
kauai_dsp,synth_cells,24832
kauai_dsp,timed_endpoints,17039
kauai_dsp,wire_length_um,2.77597e+06
kauai_dsp_eco1,bench_fir128_cycles_per_output,130
kauai_dsp_eco1,cell_area_um2,526675
kauai_dsp_eco1,core_area_um2,1.81837e+06
kauai_dsp_eco1,die_area_um2,1.88749e+06
kauai_dsp_eco1,excepted_endpoints,376
kauai_dsp_eco1,exceptions,16
kauai_dsp_eco1,hold_slack_ns,0.055436
kauai_dsp_eco1,max_delays_ns,8
kauai_dsp_eco1,period_ns,8.333
kauai_dsp_eco1,power_mw,30.2621
kauai_dsp_eco1,setup_slack_ns,0.292301
kauai_dsp_eco1,synth_cells,24546
kauai_dsp_eco1,timed_endpoints,17039
kauai_dsp_eco1,wire_length_um,2.77601e+06

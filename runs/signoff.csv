name,figure,value
pe_array,bench_frame_cycles,70000
pe_array,cell_area_um2,604495
pe_array,core_area_um2,891814
pe_array,die_area_um2,907440
pe_array,excepted_endpoints,0
pe_array,exceptions,3
pe_array,hold_slack_ns,0.097579
pe_array,period_ns,7.142
pe_array,power_mw,14.0715
pe_array,setup_slack_ns,0.599682
pe_array,synth_cells,29354
pe_array,timed_endpoints,34368
pe_array,wire_length_um,2.94106e+06

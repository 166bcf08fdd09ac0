name,figure,value
aukiview,bench_frame_cycles,70000
aukiview,cell_area_um2,298893
aukiview,core_area_um2,5.08068e+06
aukiview,die_area_um2,8.7636e+06
aukiview,excepted_endpoints,4825
aukiview,exceptions,12
aukiview,hold_slack_ns,0.080728
aukiview,max_delays_ns,74.284
aukiview,period_ns,7.142
aukiview,power_mw,47.6209
aukiview,setup_slack_ns,0
aukiview,synth_cells,8758
aukiview,timed_endpoints,18259
aukiview,wire_length_um,2.53153e+06
aukiview_eco,bench_frame_cycles,70000
aukiview_eco,cell_area_um2,295381
aukiview_eco,core_area_um2,5.08068e+06
aukiview_eco,die_area_um2,8.7636e+06
aukiview_eco,excepted_endpoints,4961
aukiview_eco,exceptions,12
aukiview_eco,hold_slack_ns,0.076176
aukiview_eco,max_delays_ns,74.284
aukiview_eco,period_ns,7.142
aukiview_eco,power_mw,65.5941
aukiview_eco,setup_slack_ns,0
aukiview_eco,synth_cells,11357
aukiview_eco,timed_endpoints,18172
aukiview_eco,wire_length_um,2.50313e+06
pe_array,bench_frame_cycles,70000
pe_array,cell_area_um2,617482
pe_array,core_area_um2,817496
pe_array,die_area_um2,832599
pe_array,excepted_endpoints,0
pe_array,exceptions,3
pe_array,hold_slack_ns,0.049528
pe_array,period_ns,7.142
pe_array,power_mw,5.48686
pe_array,setup_slack_ns,0.30998
pe_array,synth_cells,30482
pe_array,timed_endpoints,34669
pe_array,wire_length_um,3.02073e+06

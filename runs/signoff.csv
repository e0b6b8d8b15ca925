name,figure,value
gingham_trk,bench_bfly_units,1
gingham_trk,bench_latency_cycles,40911
gingham_trk,bench_strip_cycles,66859
gingham_trk,bench_virus_from_ns,85675
gingham_trk,bench_virus_to_ns,1.97444e+06
gingham_trk,cell_area_um2,732934
gingham_trk,core_area_um2,6.03869e+06
gingham_trk,die_area_um2,7.52823e+06
gingham_trk,excepted_endpoints,308
gingham_trk,exceptions,16
gingham_trk,hold_slack_ns,0.038858
gingham_trk,latency_unit_cycles,40911
gingham_trk,max_delays_ns,97.732
gingham_trk,period_ns,9.433
gingham_trk,power_mw,44.8157
gingham_trk,setup_slack_ns,0.597116
gingham_trk,strip_unit_cycles,66859
gingham_trk,synth_cells,37895
gingham_trk,timed_endpoints,36999
gingham_trk,wire_length_um,5.02125e+06
gingham_trk_1_1,bench_bfly_units,1
gingham_trk_1_1,bench_latency_cycles,40911
gingham_trk_1_1,bench_strip_cycles,66859
gingham_trk_1_1,bench_virus_from_ns,85675
gingham_trk_1_1,bench_virus_to_ns,1.97444e+06
gingham_trk_1_1,cell_area_um2,736233
gingham_trk_1_1,core_area_um2,6.03869e+06
gingham_trk_1_1,die_area_um2,7.52823e+06
gingham_trk_1_1,excepted_endpoints,308
gingham_trk_1_1,exceptions,16
gingham_trk_1_1,hold_slack_ns,0.056249
gingham_trk_1_1,latency_unit_cycles,40911
gingham_trk_1_1,max_delays_ns,97.732
gingham_trk_1_1,period_ns,9.433
gingham_trk_1_1,power_mw,44.8507
gingham_trk_1_1,setup_slack_ns,0.607178
gingham_trk_1_1,strip_unit_cycles,66859
gingham_trk_1_1,synth_cells,37936
gingham_trk_1_1,timed_endpoints,36999
gingham_trk_1_1,wire_length_um,5.01413e+06
gingham_trk_1_2,bench_bfly_units,1
gingham_trk_1_2,bench_latency_cycles,40911
gingham_trk_1_2,bench_strip_cycles,66859
gingham_trk_1_2,bench_virus_from_ns,85675
gingham_trk_1_2,bench_virus_to_ns,1.97444e+06
gingham_trk_1_2,cell_area_um2,721826
gingham_trk_1_2,core_area_um2,6.03869e+06
gingham_trk_1_2,die_area_um2,7.52823e+06
gingham_trk_1_2,excepted_endpoints,308
gingham_trk_1_2,exceptions,16
gingham_trk_1_2,hold_slack_ns,0.06718
gingham_trk_1_2,latency_unit_cycles,40911
gingham_trk_1_2,max_delays_ns,97.732
gingham_trk_1_2,period_ns,9.433
gingham_trk_1_2,power_mw,42.2679
gingham_trk_1_2,setup_slack_ns,0.240997
gingham_trk_1_2,strip_unit_cycles,66859
gingham_trk_1_2,synth_cells,37619
gingham_trk_1_2,timed_endpoints,36999
gingham_trk_1_2,wire_length_um,4.59141e+06
gingham_trk_2_0,bench_bfly_units,2
gingham_trk_2_0,bench_latency_cycles,20782
gingham_trk_2_0,bench_strip_cycles,34443
gingham_trk_2_0,bench_virus_from_ns,85675
gingham_trk_2_0,bench_virus_to_ns,1.05726e+06
gingham_trk_2_0,cell_area_um2,839964
gingham_trk_2_0,core_area_um2,6.03869e+06
gingham_trk_2_0,die_area_um2,7.52823e+06
gingham_trk_2_0,excepted_endpoints,308
gingham_trk_2_0,exceptions,16
gingham_trk_2_0,hold_slack_ns,0.069028
gingham_trk_2_0,latency_unit_cycles,41564
gingham_trk_2_0,max_delays_ns,97.732
gingham_trk_2_0,period_ns,9.433
gingham_trk_2_0,power_mw,66.1104
gingham_trk_2_0,setup_slack_ns,0.228203
gingham_trk_2_0,strip_unit_cycles,68886
gingham_trk_2_0,synth_cells,46764
gingham_trk_2_0,timed_endpoints,39834
gingham_trk_2_0,wire_length_um,5.05989e+06
gingham_trk_3_0,bench_bfly_units,2
gingham_trk_3_0,bench_latency_cycles,20825
gingham_trk_3_0,bench_strip_cycles,34638
gingham_trk_3_0,bench_virus_from_ns,84251
gingham_trk_3_0,bench_virus_to_ns,947683
gingham_trk_3_0,cell_area_um2,931232
gingham_trk_3_0,core_area_um2,6.03869e+06
gingham_trk_3_0,die_area_um2,7.52823e+06
gingham_trk_3_0,excepted_endpoints,308
gingham_trk_3_0,exceptions,16
gingham_trk_3_0,hold_slack_ns,0.052368
gingham_trk_3_0,latency_unit_cycles,41650
gingham_trk_3_0,max_delays_ns,89.1655
gingham_trk_3_0,period_ns,8.333
gingham_trk_3_0,power_mw,77.4698
gingham_trk_3_0,setup_slack_ns,0.165237
gingham_trk_3_0,strip_unit_cycles,69276
gingham_trk_3_0,synth_cells,49137
gingham_trk_3_0,timed_endpoints,46860
gingham_trk_3_0,wire_length_um,5.19296e+06
gingham_trk_3_1,bench_bfly_units,2
gingham_trk_3_1,bench_latency_cycles,20825
gingham_trk_3_1,bench_strip_cycles,34638
gingham_trk_3_1,bench_virus_from_ns,84251
gingham_trk_3_1,bench_virus_to_ns,947683
gingham_trk_3_1,cell_area_um2,931232
gingham_trk_3_1,core_area_um2,6.03869e+06
gingham_trk_3_1,die_area_um2,7.52823e+06
gingham_trk_3_1,excepted_endpoints,308
gingham_trk_3_1,exceptions,16
gingham_trk_3_1,hold_slack_ns,0.049769
gingham_trk_3_1,latency_unit_cycles,41650
gingham_trk_3_1,max_delays_ns,89.1655
gingham_trk_3_1,period_ns,8.333
gingham_trk_3_1,power_mw,77.4709
gingham_trk_3_1,setup_slack_ns,0.165237
gingham_trk_3_1,strip_unit_cycles,69276
gingham_trk_3_1,synth_cells,49141
gingham_trk_3_1,timed_endpoints,46860
gingham_trk_3_1,wire_length_um,5.19506e+06
gingham_trk_3_2,bench_bfly_units,2
gingham_trk_3_2,bench_latency_cycles,20825
gingham_trk_3_2,bench_strip_cycles,34638
gingham_trk_3_2,bench_virus_from_ns,84251
gingham_trk_3_2,bench_virus_to_ns,947683
gingham_trk_3_2,cell_area_um2,930608
gingham_trk_3_2,core_area_um2,6.03869e+06
gingham_trk_3_2,die_area_um2,7.52823e+06
gingham_trk_3_2,excepted_endpoints,326
gingham_trk_3_2,exceptions,18
gingham_trk_3_2,hold_slack_ns,0.079518
gingham_trk_3_2,latency_unit_cycles,41650
gingham_trk_3_2,max_delays_ns,89.1655
gingham_trk_3_2,period_ns,8.333
gingham_trk_3_2,power_mw,77.4256
gingham_trk_3_2,setup_slack_ns,0.332542
gingham_trk_3_2,strip_unit_cycles,69276
gingham_trk_3_2,synth_cells,48929
gingham_trk_3_2,timed_endpoints,46875
gingham_trk_3_2,wire_length_um,5.29405e+06
gingham_trk_eco,bench_bfly_units,1
gingham_trk_eco,bench_latency_cycles,40911
gingham_trk_eco,bench_strip_cycles,66859
gingham_trk_eco,bench_virus_from_ns,85675
gingham_trk_eco,bench_virus_to_ns,1.97444e+06
gingham_trk_eco,cell_area_um2,733351
gingham_trk_eco,core_area_um2,6.03869e+06
gingham_trk_eco,die_area_um2,7.52823e+06
gingham_trk_eco,excepted_endpoints,308
gingham_trk_eco,exceptions,16
gingham_trk_eco,hold_slack_ns,0.056236
gingham_trk_eco,latency_unit_cycles,40911
gingham_trk_eco,max_delays_ns,97.732
gingham_trk_eco,period_ns,9.433
gingham_trk_eco,power_mw,44.8589
gingham_trk_eco,setup_slack_ns,0.607535
gingham_trk_eco,strip_unit_cycles,66859
gingham_trk_eco,synth_cells,37895
gingham_trk_eco,timed_endpoints,36999
gingham_trk_eco,wire_length_um,5.01109e+06

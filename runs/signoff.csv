name,figure,value
gingham_trk,bench_bfly_units,1
gingham_trk,bench_latency_cycles,40911
gingham_trk,bench_strip_cycles,66859
gingham_trk,bench_virus_from_ns,85675
gingham_trk,bench_virus_to_ns,1.97639e+06
gingham_trk,cell_area_um2,740729
gingham_trk,core_area_um2,6.14604e+06
gingham_trk,die_area_um2,7.63558e+06
gingham_trk,excepted_endpoints,308
gingham_trk,exceptions,16
gingham_trk,hold_slack_ns,0.039318
gingham_trk,latency_unit_cycles,40911
gingham_trk,max_delays_ns,97.732
gingham_trk,period_ns,9.433
gingham_trk,power_mw,43.5929
gingham_trk,setup_slack_ns,0.641181
gingham_trk,strip_unit_cycles,66859
gingham_trk,synth_cells,37895
gingham_trk,timed_endpoints,36999
gingham_trk,wire_length_um,4.92166e+06

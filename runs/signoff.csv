name,figure,value
pxe,bench_payload_cycles,128
pxe,bench_reply_cycles,12
pxe,bench_ring_service_cycles,55
pxe,cell_area_um2,375793
pxe,core_area_um2,5.4661e+06
pxe,die_area_um2,5.57308e+06
pxe,excepted_endpoints,8096
pxe,exceptions,10
pxe,hold_slack_ns,0.113304
pxe,max_delays_ns,12.5
pxe,period_ns,12.5
pxe,power_mw,101.641
pxe,setup_slack_ns,1.69539
pxe,synth_cells,21552
pxe,timed_endpoints,31024
pxe,wire_length_um,2.81906e+06
pxe-eco,bench_payload_cycles,128
pxe-eco,bench_reply_cycles,12
pxe-eco,bench_ring_service_cycles,55
pxe-eco,cell_area_um2,375793
pxe-eco,core_area_um2,5.4661e+06
pxe-eco,die_area_um2,5.57308e+06
pxe-eco,excepted_endpoints,8102
pxe-eco,exceptions,10
pxe-eco,hold_slack_ns,0.113443
pxe-eco,max_delays_ns,12.5
pxe-eco,period_ns,12.5
pxe-eco,power_mw,101.662
pxe-eco,setup_slack_ns,1.69539
pxe-eco,synth_cells,21571
pxe-eco,timed_endpoints,31036
pxe-eco,wire_length_um,2.82318e+06
pxe100,bench_payload_cycles,128
pxe100,bench_reply_cycles,12
pxe100,bench_ring_service_cycles,55
pxe100,bench_stream_end_ns,520235
pxe100,bench_stream_start_ns,404125
pxe100,cell_area_um2,373602
pxe100,core_area_um2,5.4661e+06
pxe100,die_area_um2,5.57308e+06
pxe100,excepted_endpoints,8430
pxe100,exceptions,10
pxe100,hold_slack_ns,0.120777
pxe100,max_delays_ns,10
pxe100,period_ns,10
pxe100,power_mw,81.2501
pxe100,setup_slack_ns,0.772704
pxe100,synth_cells,21443
pxe100,timed_endpoints,32055
pxe100,wire_length_um,2.79356e+06
pxe100-eco,bench_payload_cycles,128
pxe100-eco,bench_reply_cycles,12
pxe100-eco,bench_ring_service_cycles,55
pxe100-eco,bench_stream_end_ns,520235
pxe100-eco,bench_stream_start_ns,404125
pxe100-eco,cell_area_um2,373602
pxe100-eco,core_area_um2,5.4661e+06
pxe100-eco,die_area_um2,5.57308e+06
pxe100-eco,excepted_endpoints,8366
pxe100-eco,exceptions,10
pxe100-eco,hold_slack_ns,0.120777
pxe100-eco,max_delays_ns,10
pxe100-eco,period_ns,10
pxe100-eco,power_mw,81.2502
pxe100-eco,setup_slack_ns,0.772699
pxe100-eco,synth_cells,21272
pxe100-eco,timed_endpoints,31991
pxe100-eco,wire_length_um,2.79402e+06

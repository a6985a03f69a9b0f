name,figure,value
rapla_frm,bench_payload_mbps,2396.16
rapla_frm,cell_area_um2,623009
rapla_frm,core_area_um2,3.22414e+06
rapla_frm,die_area_um2,6.5536e+06
rapla_frm,excepted_endpoints,24790
rapla_frm,exceptions,27
rapla_frm,hold_slack_ns,0.098234
rapla_frm,max_delays_ns,62.6
rapla_frm,period_ns,10
rapla_frm,power_mw,104.372
rapla_frm,setup_slack_ns,0.668184
rapla_frm,synth_cells,24536
rapla_frm,timed_endpoints,88792
rapla_frm,wire_length_um,2.53288e+06
rapla_frm_1_2,bench_payload_mbps,2396.16
rapla_frm_1_2,cell_area_um2,631137
rapla_frm_1_2,core_area_um2,3.22414e+06
rapla_frm_1_2,die_area_um2,6.5536e+06
rapla_frm_1_2,excepted_endpoints,24790
rapla_frm_1_2,exceptions,27
rapla_frm_1_2,hold_slack_ns,0.098234
rapla_frm_1_2,max_delays_ns,62.6
rapla_frm_1_2,period_ns,10
rapla_frm_1_2,power_mw,104.374
rapla_frm_1_2,setup_slack_ns,0.667525
rapla_frm_1_2,synth_cells,24536
rapla_frm_1_2,timed_endpoints,88792
rapla_frm_1_2,wire_length_um,2.5384e+06
rapla_frm_1_3,bench_payload_mbps,2396.16
rapla_frm_1_3,cell_area_um2,631137
rapla_frm_1_3,core_area_um2,3.22414e+06
rapla_frm_1_3,die_area_um2,6.5536e+06
rapla_frm_1_3,excepted_endpoints,24794
rapla_frm_1_3,exceptions,27
rapla_frm_1_3,hold_slack_ns,0.086415
rapla_frm_1_3,max_delays_ns,62.6
rapla_frm_1_3,period_ns,10
rapla_frm_1_3,power_mw,104.382
rapla_frm_1_3,setup_slack_ns,0.667525
rapla_frm_1_3,synth_cells,24536
rapla_frm_1_3,timed_endpoints,88802
rapla_frm_1_3,wire_length_um,2.53906e+06
rapla_frm_2_0,bench_payload_mbps,2396.16
rapla_frm_2_0,cell_area_um2,616504
rapla_frm_2_0,core_area_um2,3.22414e+06
rapla_frm_2_0,core_power_mw,24.6793
rapla_frm_2_0,die_area_um2,6.5536e+06
rapla_frm_2_0,excepted_endpoints,25098
rapla_frm_2_0,exceptions,27
rapla_frm_2_0,hold_slack_ns,0.109656
rapla_frm_2_0,max_delays_ns,62.6
rapla_frm_2_0,period_ns,10
rapla_frm_2_0,power_mw,114.312
rapla_frm_2_0,setup_slack_ns,0.639706
rapla_frm_2_0,synth_cells,23643
rapla_frm_2_0,timed_endpoints,88516
rapla_frm_2_0,wire_length_um,2.57198e+06

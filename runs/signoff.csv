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
rapla_frm_2_1,bench_payload_mbps,2396.16
rapla_frm_2_1,cell_area_um2,613988
rapla_frm_2_1,core_area_um2,3.22414e+06
rapla_frm_2_1,core_power_mw,24.4944
rapla_frm_2_1,die_area_um2,6.5536e+06
rapla_frm_2_1,excepted_endpoints,25090
rapla_frm_2_1,exceptions,27
rapla_frm_2_1,hold_slack_ns,0.108626
rapla_frm_2_1,max_delays_ns,62.6
rapla_frm_2_1,period_ns,10
rapla_frm_2_1,power_mw,114.13
rapla_frm_2_1,setup_slack_ns,0.69532
rapla_frm_2_1,synth_cells,23656
rapla_frm_2_1,timed_endpoints,88516
rapla_frm_2_1,wire_length_um,2.52317e+06
rapla_frm_j,bench_jumbo_mbps,2396.16
rapla_frm_j,bench_payload_mbps,2396.16
rapla_frm_j,cell_area_um2,643912
rapla_frm_j,core_area_um2,3.71341e+06
rapla_frm_j,core_power_mw,25.5681
rapla_frm_j,die_area_um2,7.24148e+06
rapla_frm_j,excepted_endpoints,27841
rapla_frm_j,exceptions,29
rapla_frm_j,hold_slack_ns,0.113349
rapla_frm_j,max_delays_ns,62.6
rapla_frm_j,multicycles,3
rapla_frm_j,period_ns,10
rapla_frm_j,power_mw,115.205
rapla_frm_j,setup_slack_ns,0.80034
rapla_frm_j,synth_cells,24550
rapla_frm_j,timed_endpoints,92634
rapla_frm_j,wire_length_um,2.75019e+06

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
top_place_standin,bobolink_spf,3_place,-0.456,-1.971,-0.015,0,not routed,380415,runs/top_place.rst
synth_slice_slots48,spf_slice,synthesis,-0.002,n/a,n/a,n/a,not routed,12375,runs/synthesis.rst
synth_slice_slots64,spf_slice,synthesis,0.000,n/a,n/a,n/a,not routed,16048,runs/synthesis.rst
synth_top_slots48,bobolink_spf,synthesis,-0.018,n/a,n/a,n/a,not routed,10234,runs/synthesis.rst
synth_top_slots64,bobolink_spf,synthesis,-0.014,n/a,n/a,n/a,not routed,10230,runs/synthesis.rst
slice_place_64_tworows,spf_slice,3_place,-0.154,-31.130,-0.010,n/a,not routed,29192,runs/slice_place.rst
slice_place_64_tworows,spf_slice,4_clock,-0.246,-80.801,0.003,n/a,not routed,29192,runs/slice_place.rst
slice_place_64_onerow,spf_slice,3_place,-0.203,-38.067,-0.008,n/a,not routed,29257,runs/slice_place.rst
slice_place_64_onerow,spf_slice,5_groute,-0.275,-94.566,-0.012,1699,not routed,29257,runs/slice_place.rst
slice_place_64,spf_slice,3_place,0.000,0.000,-0.008,n/a,not routed,29257,runs/slice_place.rst
slice_place_64,spf_slice,4_clock,0.000,0.000,0.012,n/a,not routed,29257,runs/slice_place.rst
slice_place_64,spf_slice,5_groute,-0.091,-7.081,-0.018,1035,not routed,29257,runs/slice_place.rst
top_place_first,bobolink_spf,3_place,-0.379,-47.113,-0.006,25976,not routed,490950,runs/top_place.rst
top_place_round1,bobolink_spf,3_place,-0.042,-1.223,-0.010,0,not routed,490950,runs/top_place.rst
top_place_result_slice,bobolink_spf,3_place,-0.093,-2.140,-0.009,n/a,not routed,490950,runs/top_place.rst
top_place_64,bobolink_spf,3_place,-0.070,-1.245,-0.009,40,not routed,490950,runs/top_place.rst
slice_route_64,spf_slice,5_groute,0.000,0.000,0.008,2,not routed,29497,runs/slice_route.rst
slice_route_64,spf_slice,6_final,0.024,0.000,0.009,n/a,0,29497,runs/slice_route.rst
top_route_signoff,bobolink_spf,5_groute,-0.098,-14.824,-0.064,0,not routed,494681,runs/top_route.rst
top_route_signoff,bobolink_spf,6_final,-0.061,-11.275,-0.033,0,0,494681,runs/top_route.rst
slice_lvt,spf_slice,5_groute,0.000,0.000,0.009,3,not routed,29497,runs/first_pass.rst
slice_lvt,spf_slice,6_final,0.018,0.000,0.009,n/a,0,29497,runs/first_pass.rst
top_lvt,bobolink_spf,3_place,-0.019,-0.056,-0.007,n/a,not routed,494681,runs/first_pass.rst
top_lvt,bobolink_spf,4_clock,-0.080,-7.269,-0.005,n/a,not routed,494681,runs/first_pass.rst
top_lvt,bobolink_spf,6_final,-0.018,-0.354,-0.027,n/a,0,494681,runs/first_pass.rst
top_ports,bobolink_spf,3_place,-0.349,-0.485,-0.004,n/a,not routed,494681,runs/top_signoff.rst
top_ports,bobolink_spf,4_clock,-0.076,-6.944,0.008,n/a,not routed,494681,runs/top_signoff.rst
top_ports,bobolink_spf,5_groute,-0.089,-1.431,-0.040,83,not routed,494681,runs/top_signoff.rst
top_ports,bobolink_spf,6_final,-0.017,-0.552,-0.005,n/a,1,494681,runs/top_signoff.rst
top_pads,bobolink_spf,3_place,-0.352,-0.513,-0.004,n/a,not routed,494681,runs/top_signoff.rst
top_pads,bobolink_spf,4_clock,-0.068,-5.122,0.004,n/a,not routed,494681,runs/top_signoff.rst
top_pads,bobolink_spf,5_groute,-0.067,-2.958,-0.043,81,not routed,494681,runs/top_signoff.rst
top_pads,bobolink_spf,6_final,-0.013,-0.219,0.002,n/a,1,494681,runs/top_signoff.rst
synth_top_fill_before,bobolink_spf,synthesis,-0.057,n/a,n/a,n/a,not routed,11708,runs/synthesis.rst
synth_top_fill,bobolink_spf,synthesis,-0.099,n/a,n/a,n/a,not routed,12074,runs/synthesis.rst
top_link_regions,bobolink_spf,4_clock,-0.755,-193.509,0.007,13204,not routed,494681,runs/top_closure.rst
top_link_box,bobolink_spf,4_clock,-0.086,-9.742,0.008,39,not routed,494681,runs/top_closure.rst
top_fill,bobolink_spf,3_place,-0.000,-0.001,-0.007,n/a,not routed,494681,runs/top_closure.rst
top_fill,bobolink_spf,4_clock,-0.052,-0.275,0.007,n/a,not routed,494681,runs/top_closure.rst
top_fill,bobolink_spf,5_groute,-0.093,-5.272,-0.040,0,not routed,494681,runs/top_closure.rst
top_fill,bobolink_spf,6_final,-0.032,-3.977,-0.029,n/a,1,494681,runs/top_closure.rst
top_fill_trim,bobolink_spf,4_clock,-0.065,-3.380,0.005,n/a,not routed,494681,runs/top_closure.rst
top_fill_trim,bobolink_spf,5_groute,-0.112,-7.720,-0.029,0,not routed,494681,runs/top_closure.rst
top_fill_trim,bobolink_spf,6_final,-0.052,-3.254,0.002,n/a,1,494681,runs/top_closure.rst
top_link_drive,bobolink_spf,4_clock,-0.151,-15.439,0.005,586,not routed,494681,runs/top_closure.rst
top_link_drive150,bobolink_spf,5_groute,-0.377,-20.733,-0.042,568,not routed,494681,runs/top_closure.rst
top_mf_pins,bobolink_spf,4_clock,-0.145,-13.595,0.005,77,not routed,494681,runs/top_closure.rst
top_mf_middle,bobolink_spf,4_clock,-0.095,-7.170,0.007,31,not routed,494681,runs/top_closure.rst
top_mf_chains,bobolink_spf,3_place,-0.036,-0.178,-0.007,n/a,not routed,494681,runs/top_closure.rst
top_mf_chains,bobolink_spf,4_clock,-0.058,-0.145,0.008,n/a,not routed,494681,runs/top_closure.rst
top_mf_chains,bobolink_spf,5_groute,-0.109,-9.520,-0.074,0,not routed,494681,runs/top_closure.rst
top_mf_chains,bobolink_spf,6_final,-0.029,-0.933,0.002,n/a,1,494681,runs/top_closure.rst
top_mf_chains_resynth,bobolink_spf,4_clock,-0.242,-5.556,0.003,n/a,not routed,494681,runs/top_closure.rst
top_mf_chains_resynth,bobolink_spf,6_final,-0.224,-2.264,0.003,n/a,1,494681,runs/top_closure.rst
top_mf_join,bobolink_spf,3_place,-0.017,-0.032,-0.007,n/a,not routed,494681,runs/top_closure.rst
top_mf_join,bobolink_spf,4_clock,-0.255,-4.761,0.001,n/a,not routed,494681,runs/top_closure.rst
top_mf_join,bobolink_spf,5_groute,-0.195,-8.788,-0.029,0,not routed,494681,runs/top_closure.rst
top_mf_join,bobolink_spf,6_final,-0.070,-4.432,-0.000,n/a,1,494681,runs/top_closure.rst
slice_landing,spf_slice,5_groute,0.001,0.000,0.009,3,not routed,29497,runs/sram_landing.rst
slice_landing,spf_slice,6_final,0.011,0.000,0.009,n/a,0,29497,runs/sram_landing.rst
top_landing_drc,bobolink_spf,signoff drc,n/a,n/a,n/a,n/a,0,494681,runs/sram_landing.rst
synth_top_fill_reset,bobolink_spf,synthesis,-0.056,n/a,n/a,n/a,not routed,12081,runs/fill_reset.rst
top_review,bobolink_spf,3_place,-0.047,-0.112,-0.010,n/a,not routed,494681,runs/top_closure.rst
top_review,bobolink_spf,4_clock,-0.088,-2.684,0.008,n/a,not routed,494681,runs/top_closure.rst
top_review,bobolink_spf,5_groute,-0.135,-5.874,-0.071,0,not routed,494681,runs/top_closure.rst
top_review,bobolink_spf,6_final,-0.066,-1.160,0.002,n/a,1,494681,runs/top_closure.rst
top_clean,bobolink_spf,3_place,-0.039,-0.139,-0.009,n/a,not routed,494681,runs/top_closure.rst
top_clean,bobolink_spf,4_clock,-0.061,-1.527,0.004,n/a,not routed,494681,runs/top_closure.rst
top_clean,bobolink_spf,5_groute,-0.131,-8.603,-0.120,0,not routed,494681,runs/top_closure.rst
top_clean,bobolink_spf,6_final,-0.044,-4.053,0.003,n/a,1,494681,runs/top_closure.rst
top_slice_out,bobolink_spf,3_place,-0.036,-0.214,-0.008,n/a,not routed,494681,runs/top_closure.rst
top_slice_out,bobolink_spf,4_clock,-0.051,-1.806,0.003,n/a,not routed,494681,runs/top_closure.rst
top_slice_out,bobolink_spf,5_groute,-0.150,-4.280,-0.052,3,not routed,494681,runs/top_closure.rst
top_slice_out,bobolink_spf,6_final,-0.009,-0.093,0.002,n/a,1,494681,runs/top_closure.rst
top_margin15,bobolink_spf,6_final,-0.034,-1.989,0.001,n/a,1,494681,runs/top_closure.rst
top_scan_order,bobolink_spf,5_groute,-0.139,-2.710,n/a,n/a,not routed,494681,runs/top_closure.rst
top_link_chains,bobolink_spf,3_place,-0.038,-0.259,-0.009,n/a,not routed,494681,runs/top_closure.rst
top_link_chains,bobolink_spf,4_clock,-0.024,-0.510,0.000,n/a,not routed,494681,runs/top_closure.rst
top_link_chains,bobolink_spf,5_groute,-0.078,-1.024,-0.041,2,not routed,494681,runs/top_closure.rst
top_link_chains,bobolink_spf,6_final,-0.003,-0.010,0.002,n/a,1,494681,runs/top_closure.rst
top_link_chains2,bobolink_spf,6_final,-0.041,-2.633,0.003,n/a,1,494681,runs/top_closure.rst
top_mf_skew,bobolink_spf,4_clock,-0.044,-1.908,0.000,n/a,not routed,494681,runs/top_closure.rst
top_mf_skew,bobolink_spf,6_final,-0.033,-0.109,0.002,n/a,1,494681,runs/top_closure.rst
top_link_paths,bobolink_spf,4_clock,-0.053,-0.610,-0.001,n/a,not routed,494681,runs/top_closure.rst
top_link_paths,bobolink_spf,6_final,-0.039,-0.483,0.000,n/a,1,494681,runs/top_closure.rst
top_link_paths_skew1,bobolink_spf,4_clock,-0.053,-2.357,-0.001,n/a,not routed,494681,runs/top_closure.rst
top_link_paths_skew1,bobolink_spf,6_final,-0.029,-0.299,0.002,n/a,1,494681,runs/top_closure.rst
top_lpath,bobolink_spf,4_clock,-0.052,-2.355,-0.002,n/a,not routed,494681,runs/top_closure.rst
top_lpath,bobolink_spf,5_groute,-0.143,-9.128,-0.039,n/a,not routed,494681,runs/top_closure.rst
top_lpath,bobolink_spf,6_final,0.000,0.000,0.002,n/a,1,494681,runs/top_closure.rst
top_ready_load,bobolink_spf,6_final,-0.045,-2.952,-0.028,n/a,1,494681,runs/top_closure.rst
top_mf_feed,bobolink_spf,6_final,-0.019,-0.100,0.003,n/a,1,494681,runs/top_closure.rst
top_mf_head,bobolink_spf,6_final,-0.029,-0.224,-0.008,n/a,n/a,494681,runs/top_closure.rst
top_scan_leaf,bobolink_spf,5_groute,-0.346,-65.652,-0.038,n/a,not routed,494681,runs/top_closure.rst
top_scan_leaf,bobolink_spf,6_final,-0.286,-7.801,0.007,n/a,1,494681,runs/top_closure.rst
top_mf_head_leaf,bobolink_spf,5_groute,-0.070,-0.527,-0.111,n/a,not routed,494681,runs/top_closure.rst
top_lpath_margin,bobolink_spf,6_final,-0.009,-0.030,0.002,n/a,n/a,494681,runs/top_closure.rst
top_lpath_skew,bobolink_spf,6_final,-0.024,-0.252,0.002,n/a,1,494681,runs/top_closure.rst
top_hd_spare_leaf,bobolink_spf,5_groute,-0.181,-19.713,-0.047,n/a,not routed,494681,runs/top_closure.rst
top_hd_spare_leaf,bobolink_spf,6_final,-0.021,-0.858,0.003,n/a,1,494681,runs/top_closure.rst
top_hd_spare_leaf_skew,bobolink_spf,6_final,-0.058,-7.959,0.003,n/a,n/a,494681,runs/top_closure.rst
release_1_1,spf_slice,signoff,0.008,0.000,0.009,n/a,0,29497,runs/release_1_1.rst
release_1_1,bobolink_spf,signoff,-0.007,-0.191,0.002,n/a,0,494681,runs/release_1_1.rst
top_closure1,bobolink_spf,4_clock,-0.216,-2.601,0.001,n/a,not routed,n/a,runs/top_closure.rst
top_closure1,bobolink_spf,5_groute,-0.272,-32.583,-0.050,4 edges,not routed,n/a,runs/top_closure.rst
top_closure1,bobolink_spf,5_route,n/a,n/a,n/a,n/a,8,n/a,runs/top_closure.rst
top_closure2,bobolink_spf,4_clock,-0.042,-0.542,0.007,n/a,not routed,n/a,runs/top_closure.rst
top_closure2,bobolink_spf,5_groute,-0.404,-21.615,-0.145,9 edges,not routed,n/a,runs/top_closure.rst
top_closure2,bobolink_spf,5_route,n/a,n/a,n/a,n/a,5278,n/a,runs/top_closure.rst
top_closure3,bobolink_spf,4_clock,-0.046,-0.732,0.006,n/a,not routed,n/a,runs/top_closure.rst
top_closure3,bobolink_spf,5_groute,-0.320,-7.007,-0.115,6 edges,not routed,n/a,runs/top_closure.rst
top_closure3,bobolink_spf,5_route,n/a,n/a,n/a,n/a,4,n/a,runs/top_closure.rst
top_closure4,bobolink_spf,4_clock,-0.028,-0.191,0.005,n/a,not routed,n/a,runs/top_closure.rst
top_closure4,bobolink_spf,5_groute,-0.238,-15.199,-0.158,7 edges,not routed,n/a,runs/top_closure.rst
top_closure4,bobolink_spf,6_final,-0.106,-15.419,-0.020,n/a,1,n/a,runs/top_closure.rst
top_closure5,bobolink_spf,5_groute,-0.152,-7.029,-0.164,9 edges,not routed,n/a,runs/top_closure.rst
top_closure5,bobolink_spf,5_route,n/a,n/a,n/a,n/a,16,n/a,runs/top_closure.rst
top_closure6,bobolink_spf,4_clock,-0.045,-2.584,0.006,n/a,not routed,n/a,runs/top_closure.rst
top_closure6,bobolink_spf,5_groute,-0.100,-4.262,-0.052,4 edges,not routed,n/a,runs/top_closure.rst
top_closure6,bobolink_spf,6_final,-0.043,-3.156,0.006,n/a,0,n/a,runs/top_closure.rst
top_closure7,bobolink_spf,4_clock,-0.144,-3.364,-0.029,n/a,not routed,n/a,runs/top_closure.rst
top_closure7,bobolink_spf,5_groute,-0.224,-19.919,-0.139,3 edges,not routed,n/a,runs/top_closure.rst
top_closure8,bobolink_spf,4_clock,-0.089,-14.437,-0.010,n/a,not routed,n/a,runs/top_closure.rst
top_closure8,bobolink_spf,5_groute,-0.116,-9.481,-0.083,5 edges,not routed,n/a,runs/top_closure.rst
top_closure8,bobolink_spf,5_route,n/a,n/a,n/a,n/a,38,n/a,runs/top_closure.rst
top_closure9,bobolink_spf,4_clock,-0.095,-12.129,0.000,n/a,not routed,n/a,runs/top_closure.rst
top_closure9,bobolink_spf,5_groute,-0.354,-107.244,-0.071,4 edges,not routed,n/a,runs/top_closure.rst
top_closure10,bobolink_spf,4_clock,-0.087,-4.277,-0.000,n/a,not routed,n/a,runs/top_closure.rst
top_closure10,bobolink_spf,5_groute,-0.272,-50.105,-0.034,2 edges,not routed,n/a,runs/top_closure.rst
top_closure11,bobolink_spf,4_clock,-0.133,-3.315,0.000,n/a,not routed,n/a,runs/top_closure.rst
top_closure11,bobolink_spf,5_groute,-0.324,-54.439,-0.167,2 edges,not routed,n/a,runs/top_closure.rst
top_closure12,bobolink_spf,4_clock,-0.137,-1.781,0.008,n/a,not routed,n/a,runs/top_closure.rst
top_closure12,bobolink_spf,5_groute,-0.271,-42.244,-0.166,3 edges,not routed,n/a,runs/top_closure.rst
top_closure13,bobolink_spf,4_clock,-0.342,-26.001,0.001,n/a,not routed,n/a,runs/top_closure.rst
top_closure13,bobolink_spf,5_groute,-0.287,-47.051,-0.040,n/a,not routed,n/a,runs/top_closure.rst
top_closure6,bobolink_spf,routed items,-0.055,-3.540,0.003,n/a,0,494681,runs/top_closure.rst
top_closure14,bobolink_spf,4_clock,-0.021,-0.050,0.005,n/a,not routed,n/a,runs/top_closure.rst
top_closure14,bobolink_spf,5_groute,-0.146,-9.486,-0.216,144 tracks,not routed,n/a,runs/top_closure.rst
top_closure15,bobolink_spf,4_clock,-0.020,-0.063,0.003,n/a,not routed,n/a,runs/top_closure.rst
top_closure15,bobolink_spf,5_groute,-0.118,-3.487,-0.070,162 tracks,not routed,n/a,runs/top_closure.rst
top_closure15,bobolink_spf,6_final,-0.094,-1.744,0.002,n/a,0,n/a,runs/top_closure.rst
top_closure15,bobolink_spf,routed items,-0.062,n/a,-0.002,n/a,0,n/a,runs/top_closure.rst
top_closure16,bobolink_spf,4_clock,-0.020,-0.063,0.003,n/a,not routed,n/a,runs/top_closure.rst
top_closure16,bobolink_spf,5_groute,-0.344,-58.356,-0.064,177 tracks,not routed,n/a,runs/top_closure.rst
top_closure17,bobolink_spf,4_clock,-0.037,-0.066,0.004,n/a,not routed,n/a,runs/top_closure.rst
top_closure17,bobolink_spf,5_groute,-0.173,-2.980,-0.159,43 tracks,not routed,n/a,runs/top_closure.rst
top_closure17,bobolink_spf,6_final,-0.014,-0.243,-0.020,n/a,0,n/a,runs/top_closure.rst
top_closure17,bobolink_spf,routed items,-0.003,-0.007,-0.012,n/a,0,n/a,runs/top_closure.rst
top_closure18,bobolink_spf,4_clock,-0.095,-7.154,0.004,n/a,not routed,n/a,runs/top_closure.rst
top_closure18,bobolink_spf,5_groute,-0.085,-10.246,-0.168,174 tracks,not routed,n/a,runs/top_closure.rst
top_closure18,bobolink_spf,5_route,n/a,n/a,n/a,n/a,14 markers,n/a,runs/top_closure.rst
top_closure19,bobolink_spf,4_clock,-0.037,-0.066,0.004,n/a,not routed,n/a,runs/top_closure.rst
top_closure19,bobolink_spf,5_groute,-0.173,-2.980,-0.159,43 tracks,not routed,n/a,runs/top_closure.rst
top_closure19,bobolink_spf,6_final,-0.014,-0.259,-0.020,n/a,0,n/a,runs/top_closure.rst
top_closure19,bobolink_spf,routed items,0.002,0.000,-0.012,n/a,0,494681,runs/top_closure.rst
top_closure20,bobolink_spf,4_clock,-0.034,-0.034,0.001,n/a,not routed,n/a,runs/top_closure.rst
top_closure20,bobolink_spf,5_groute,-0.116,-7.608,-0.029,37 tracks,not routed,n/a,runs/top_closure.rst
top_closure20,bobolink_spf,6_final,-0.041,-1.982,0.006,n/a,0,n/a,runs/top_closure.rst
top_closure20,bobolink_spf,routed items,-0.046,-2.006,0.006,n/a,0,494681,runs/top_closure.rst
top_closure21,bobolink_spf,6_final,-0.014,-0.259,-0.020,n/a,0,n/a,runs/top_closure.rst
top_closure21,bobolink_spf,routed items,0.002,0.000,0.002,n/a,0,494681,runs/top_closure.rst
top_closure22,bobolink_spf,4_clock,-0.028,-0.039,0.001,n/a,not routed,n/a,runs/top_closure.rst
top_closure22,bobolink_spf,5_groute,-0.453,-142.605,-0.101,26 tracks,not routed,n/a,runs/top_closure.rst
top_closure22,bobolink_spf,6_final,-0.046,-11.294,-0.003,n/a,0,n/a,runs/top_closure.rst
slice_rate,spf_slice,5_groute,-0.017,-0.021,0.008,1 tracks,not routed,29497,runs/command_rate.rst
slice_rate,spf_slice,6_final,0.000,0.000,0.006,n/a,0,29497,runs/command_rate.rst
slice_rate,spf_slice,routed items,0.014,0.000,0.003,n/a,0,29497,runs/command_rate.rst
top_rate1,bobolink_spf,3_place,-0.042,-0.263,-0.009,32 tracks,not routed,n/a,runs/command_rate.rst
top_rate1,bobolink_spf,4_clock,-0.172,-2.444,0.001,n/a,not routed,n/a,runs/command_rate.rst
top_rate1,bobolink_spf,5_groute,-0.265,-76.194,-0.072,85 tracks,not routed,n/a,runs/command_rate.rst
top_rate2,bobolink_spf,3_place,-0.020,-0.094,-0.009,13 tracks,not routed,n/a,runs/command_rate.rst
top_rate2,bobolink_spf,4_clock,-0.067,-0.810,0.002,n/a,not routed,n/a,runs/command_rate.rst
top_rate2,bobolink_spf,5_groute,-0.025,-0.315,-0.045,34 tracks,not routed,n/a,runs/command_rate.rst
top_rate2,bobolink_spf,6_final,-0.034,-0.052,0.002,n/a,1,n/a,runs/command_rate.rst
top_rate2,bobolink_spf,routed items,-0.007,-0.024,-0.003,n/a,1,494681,runs/command_rate.rst
top_rate3,bobolink_spf,6_final,-0.034,-0.052,0.003,n/a,1,n/a,runs/command_rate.rst
top_rate4,bobolink_spf,3_place,-0.018,-0.135,-0.009,9 tracks,not routed,n/a,runs/command_rate.rst
top_rate4,bobolink_spf,4_clock,-0.034,-0.070,-0.001,n/a,not routed,n/a,runs/command_rate.rst
top_rate4,bobolink_spf,5_groute,-0.044,-1.046,-0.053,43 tracks,not routed,n/a,runs/command_rate.rst
top_rate4,bobolink_spf,6_final,-0.022,-0.172,0.002,n/a,1,n/a,runs/command_rate.rst
top_rate5,bobolink_spf,3_place,-0.018,-0.135,-0.009,9 tracks,not routed,n/a,runs/command_rate.rst
top_rate5,bobolink_spf,4_clock,-0.040,-0.090,-0.001,n/a,not routed,n/a,runs/command_rate.rst
top_rate5,bobolink_spf,5_groute,-0.046,-0.204,-0.047,43 tracks,not routed,n/a,runs/command_rate.rst
top_rate5,bobolink_spf,6_final,-0.020,-0.020,0.003,n/a,1,n/a,runs/command_rate.rst
top_rate6,bobolink_spf,3_place,-0.021,-0.109,-0.009,15 tracks,not routed,n/a,runs/command_rate.rst
top_rate6,bobolink_spf,4_clock,-0.028,-0.296,0.009,n/a,not routed,n/a,runs/command_rate.rst
top_rate6,bobolink_spf,5_groute,-0.099,-1.451,-0.049,33 tracks,not routed,n/a,runs/command_rate.rst
top_rate6,bobolink_spf,6_final,0.000,0.000,0.003,n/a,1,n/a,runs/command_rate.rst
top_rate6,bobolink_spf,routed items,0.006,0.000,-0.005,n/a,1,494681,runs/command_rate.rst
top_rate7,bobolink_spf,6_final,0.000,0.000,0.003,n/a,1,n/a,runs/command_rate.rst
top_rate7,bobolink_spf,routed items,0.006,0.000,0.000,n/a,1,494681,runs/command_rate.rst
release_rate3,spf_slice,sign-off,0.014,0.000,0.003,n/a,0,29497,runs/command_rate.rst
release_rate3,bobolink_spf,sign-off (stopped),0.006,0.000,0.000,n/a,0,494681,runs/command_rate.rst
top_rate8,bobolink_spf,6_final,0.000,0.000,0.003,n/a,1,n/a,runs/command_rate.rst
top_rate8,bobolink_spf,routed items,0.006,0.000,0.002,n/a,1,494681,runs/command_rate.rst
release_rate4,spf_slice,sign-off,0.014,0.000,0.003,n/a,0,29497,runs/command_rate.rst
release_rate4,bobolink_spf,sign-off,0.006,0.000,0.002,n/a,0,494681,runs/command_rate.rst
top_rate9,bobolink_spf,6_final,-0.016,-0.050,0.008,n/a,1,n/a,runs/command_rate.rst
top_rate9,bobolink_spf,routed items,-0.019,-0.067,0.008,n/a,1,494681,runs/command_rate.rst
top_rate10,bobolink_spf,6_final,0.000,0.000,-0.006,n/a,1,n/a,runs/command_rate.rst
top_rate10,bobolink_spf,routed items,0.001,0.000,0.001,n/a,1,494681,runs/command_rate.rst
release_rate5,spf_slice,sign-off,0.014,0.000,0.003,n/a,0,29497,runs/command_rate.rst
release_rate5,bobolink_spf,sign-off,0.001,0.000,0.001,n/a,0,494681,runs/command_rate.rst
release_rate6,spf_slice,sign-off,0.014,0.000,0.003,n/a,0,29497,runs/command_rate.rst
release_rate6,bobolink_spf,sign-off (stopped: disk full),n/a,n/a,n/a,n/a,not judged,494681,runs/command_rate.rst
release_rate7,spf_slice,sign-off,0.014,0.000,0.003,n/a,0,29497,runs/command_rate.rst
release_rate7,bobolink_spf,sign-off,0.001,0.000,0.001,n/a,0,494681,runs/command_rate.rst

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
top_place_standin,bobolink_spf,3_place,-0.456,-1.971,-0.015,0,not routed,380415,runs/top_place.rst
synth_slice_slots48,spf_slice,synthesis,-0.002,n/a,n/a,n/a,not routed,12375,runs/synthesis.rst
synth_slice_slots64,spf_slice,synthesis,0.000,n/a,n/a,n/a,not routed,16048,runs/synthesis.rst
synth_top_slots48,bobolink_spf,synthesis,-0.018,n/a,n/a,n/a,not routed,10234,runs/synthesis.rst
synth_top_slots64,bobolink_spf,synthesis,-0.014,n/a,n/a,n/a,not routed,10230,runs/synthesis.rst

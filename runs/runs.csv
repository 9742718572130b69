run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
slice_synth_first,svd_slice,synth,,,,,,18485,136123,first synthesis at N_ROT = 4; 19147 flops; SLVT 20.5%

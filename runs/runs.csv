run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001a,sac_slice,ff07edc,place,-323.4,-122377,-19.3,,,4693,first full-size placement without setup repair; RTL a099867
001b,sac_slice,3a367ee,place,-151.3,-15978,-19.3,0,,4733,repair_timing -setup after repair_design; RTL a099867
001c,sac_slice,f843307,place,-2.2,-8.4,-19.4,0,,4746,RTL b40c4cc with shorter paths after the macro read and from the map port
003a,sac_top,97209e8,groute,-19.6,-77.4,3.1,278770,,39823,free placement; router on M2-M7 closed M7 over the slices; port registers drifted into the middle channel
003b,sac_top,8f064a8,groute,0.0,0.0,-3.8,14134,,39823,slice boundary registers placed in columns under their pins first

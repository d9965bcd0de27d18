run,stage,cells_synth,die_side_um,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,utilisation_pct,record
place_round1,detail_place,63286,232.74,-687.6,-1361.25,18.0,0,n/a,9011,53.2,runs/place_round1.rst
place_round2,detail_place,61287,236.52,-132.6,-7.23,39.2,0,n/a,8829,51.1,runs/place_round2.rst
place_round3,detail_place,60911,236.52,1.6,0.00,40.6,0,n/a,8496,50.3,runs/place_round3.rst
place_round4,detail_place,59862,235.44,0.42,0.00,40.5,0,n/a,8418,50.5,runs/place_round4.rst
place_round5,detail_place,59862,235.44,0.76,0.00,n/a,0,n/a,8409,50.5,runs/place_round5.rst
route_round1,global_route,59862,235.44,-116.66,-3.84,4.83,0,n/a,8649,n/a,runs/route_round1.rst
route_round1,finish,59862,235.44,n/a,n/a,n/a,0,0,8707,51.9,runs/route_round1.rst
route_round2a,global_route,60285,235.98,-130.22,-9.26,-12.09,0,n/a,n/a,n/a,runs/route_round2.rst
route_round2b,global_route,60285,235.98,-86.69,-2.69,-20.00,0,n/a,n/a,n/a,runs/route_round2.rst
route_round2b,signoff,60285,235.98,-66.10,-1.22,-20.08,0,0,8914,52.1,runs/route_round2.rst
route_round3,global_route,60285,233.82,-43.44,-13.97,-1.79,0,n/a,n/a,n/a,runs/route_round2.rst
route_round3,eco,60285,233.82,-22.65,-1.39,-1.69,0,n/a,n/a,n/a,runs/route_round2.rst
route_round3,signoff,60285,233.82,0.04,0.00,-414.44,0,0,8998,53.3,runs/route_round2.rst
route_round4,global_route,60283,233.82,-60.71,-6.35,-34.63,0,n/a,n/a,n/a,runs/route_round4.rst
route_round4,eco,60283,233.82,-46.77,-2.41,-17.07,0,n/a,n/a,n/a,runs/route_round4.rst
route_round4,signoff,60283,233.82,-46.77,-2.41,-30.05,0,0,9275,54.0,runs/route_round4.rst
route_round5,global_route,60591,233.82,-18.01,-0.06,-14.26,0,n/a,n/a,n/a,runs/route_round5.rst
route_round5,eco,60591,233.82,-10.27,-0.01,5.04,0,n/a,n/a,n/a,runs/route_round5.rst
route_round5,signoff,60591,233.82,-10.27,-0.01,-5.61,0,0,8718,52.6,runs/route_round5.rst
route_round6,global_route,60182,233.82,-70.74,-0.37,4.93,0,n/a,n/a,n/a,runs/route_round6.rst
route_round6,eco,60182,233.82,-22.92,-0.06,3.15,0,n/a,n/a,n/a,runs/route_round6.rst
route_round6,signoff,60182,233.82,-22.92,-0.06,-0.48,0,0,8423,51.9,runs/route_round6.rst
route_round7,global_route,60182,233.82,0.00,0.00,6.38,0,n/a,n/a,n/a,runs/route_round7.rst
route_round7,detail_route,60182,233.82,-7.54,-0.02,-6.38,0,0,n/a,n/a,runs/route_round7.rst
route_round7a,signoff,60182,233.82,1.37,0.00,-2.65,0,0,8560,52.2,runs/route_round7.rst
route_round7b,signoff,60182,233.82,1.37,0.00,4.85,0,0,8560,52.2,runs/route_round7.rst
route_round7c,signoff,60182,233.82,10.93,0.00,5.42,0,0,8560,52.2,runs/eco_margins.rst
route_round8,signoff,60171,233.82,3.68,0.00,9.20,0,0,8663,52.5,runs/route_round8.rst
route_round9,signoff,60171,233.82,15.02,0.00,10.25,0,0,8787,52.8,runs/route_round9.rst
route_round10a,signoff,60809,233.82,-33.73,-0.73,6.64,0,0,8830,52.9,runs/route_round10.rst
route_round10b,signoff,60809,233.82,16.08,0.00,9.73,0,0,8842,52.9,runs/route_round10.rst
route_round10c,signoff,60809,233.82,11.97,0.00,9.93,0,0,8842,52.9,runs/route_round10.rst
route_round10d,signoff,60809,233.82,11.97,0.00,11.01,0,0,8842,52.9,runs/route_round10.rst

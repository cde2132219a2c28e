run,level,order2_depth,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
tile-synth-1,nlc_tile,3,synthesis,18409,,,,,,2328.9,,tile_synth_first.rst
tile-place-1,nlc_tile,3,placement,19333,-294.6,-68094.9,15.4,,,2471.4,54.7,tile_place_scan_enable.rst
tile-place-2,nlc_tile,3,placement,19324,6.1,0.0,-0.5,,,2468.4,54.7,tile_place_scan_enable.rst
tile-cts-1,nlc_tile,3,clock tree,,3.0,0.0,10.1,,,2554.5,56.6,tile_route_first.rst
tile-route-1,nlc_tile,3,detailed route,,0.6,0.0,10.5,0,0,2554.6,56.6,tile_route_first.rst
top-place-1,nlc_top,3,placement,,-164.6,-16709.3,-0.8,,,,,top_place_1.rst
top-synth-2,nlc_top,4,synthesis,15688,,,,,,2397.9,,top_place_2.rst
top-place-2,nlc_top,4,placement,18424,16.1,0.0,-42.4,,,3289.6,13.2,top_place_2.rst
top-cts-1,nlc_top,4,clock tree,,-234.7,-80023.2,-118.8,,,,,top_cts_1.rst
tile-synth-2,nlc_tile,4,synthesis,22120,,,,,,2791.3,,tile_route_depth4.rst
tile-place-3,nlc_tile,4,placement,22294,11.8,0.0,-0.4,,,2954.2,54.6,tile_route_depth4.rst
tile-cts-2,nlc_tile,4,clock tree,23290,16.2,0.0,10.1,,,3055.2,56.5,tile_route_depth4.rst
tile-route-2,nlc_tile,4,detailed route,23321,26.9,0.0,5.0,0,0,3058.2,56.5,tile_route_depth4.rst
tile-eco-1,nlc_tile,4,ECO,23323,26.6,0.0,9.1,0,0,3058.3,56.6,tile_route_depth4.rst
tile-route-3,nlc_tile,4,detailed route,23293,25.5,0.0,6.3,0,0,3055.5,56.5,tile_route_depth4.rst
tile-signoff-1,nlc_tile,4,sign-off,23293,25.5,0.0,6.3,0,0,3031.1,56.5,tile_route_depth4.rst
top-place-3,nlc_top,4,placement,18433,19.8,0.0,-33.3,,,3290.3,13.2,top_cts_2.rst
top-cts-2,nlc_top,4,clock tree,22634,10.2,0.0,9.9,,,3731.9,14.9,top_cts_2.rst
top-route-1,nlc_top,4,global route,,0.6,0.0,9.2,0,,3827.5,15.3,top_route_1.rst
top-route-2,nlc_top,4,detailed route,,-5.6,,-8.8,0,0,3827.5,15.3,top_route_2.rst
top-signoff-1,nlc_top,4,sign-off,23230,-5.6,-5.6,-21.4,,0,3569.5,15.4,top_signoff_1.rst
top-eco-4,nlc_top,4,ECO,,3.8,0.0,6.0,,694,,,top_route_2.rst
top-eco-5,nlc_top,4,ECO,,0.3,0.0,4.7,,0,3840.1,15.4,top_route_3.rst
top-route-3,nlc_top,4,detailed route,,5.5,0.0,-26.6,0,0,3799.9,15.2,top_route_3.rst
top-eco-6,nlc_top,4,ECO,,7.1,0.0,3.7,,0,3821.7,15.3,top_route_3.rst
top-eco-7,nlc_top,4,ECO,,5.4,0.0,-30.9,,0,,,top_route_3.rst
top-eco-8,nlc_top,4,ECO,,5.2,0.0,5.3,,0,,,top_route_3.rst
top-signoff-2,nlc_top,4,sign-off,,7.1,0.0,5.2,,0,3563.7,,top_signoff_2.rst
top-signoff-3,nlc_top,4,sign-off,,5.2,0.0,5.1,,0,3564.5,,top_signoff_2.rst
top-cts-3,nlc_top,4,clock tree,,10.2,0.0,9.9,,,3728.9,14.9,top_route_4.rst
top-route-4,nlc_top,4,detailed route,,4.8,0.0,-19.3,0,0,3799.0,15.2,top_route_4.rst
top-eco-9,nlc_top,4,ECO,,2.7,0.0,5.2,,0,,,top_route_4.rst
top-eco-10,nlc_top,4,ECO,,4.7,0.0,6.1,,0,,,top_route_4.rst
top-signoff-4,nlc_top,4,sign-off,,4.7,0.0,6.1,,0,3549.8,,top_route_4.rst
top-signoff-5,nlc_top,4,sign-off,,4.7,0.0,6.1,,0,3549.8,,top_route_4.rst
tile-route-4,nlc_tile,4,detailed route,23353,25.5,0.0,7.2,0,0,3059.8,57.9,tile_signoff_2.rst
tile-signoff-2,nlc_tile,4,sign-off,23353,25.5,0.0,7.1,0,0,3035.6,57.9,tile_signoff_2.rst
top-place-4,nlc_top,4,placement,19733,30.5,0.0,-32.2,,,,,top_closure.rst
top-cts-4,nlc_top,4,clock tree,,12.0,0.0,9.8,,,,,top_closure.rst
top-cts-5,nlc_top,4,clock tree,,13.8,0.0,9.9,,,,,top_closure.rst
top-route-5,nlc_top,4,detailed route,,-42.2,,-20.7,0,0,,,top_closure.rst
top-eco-11,nlc_top,4,ECO,,2.8,,1.2,,0,,,top_closure.rst
top-eco-12,nlc_top,4,ECO,,0.7,0.0,3.0,,0,,,top_closure.rst
top-signoff-6,nlc_top,4,sign-off,25965,0.7,0.0,3.0,,0,3998.8,,top_closure.rst
top-signoff-7,nlc_top,4,sign-off,25965,0.7,0.0,3.0,,0,3998.8,,top_closure.rst
tile-signoff-3,nlc_tile,4,sign-off,23353,25.5,0.0,7.1,0,0,3035.6,57.9,release_1_0.rst
top-cts-6,nlc_top,4,clock tree,,13.8,0.0,9.9,,,,,top_closure.rst
top-route-6,nlc_top,4,detailed route,,4.0,0.0,-22.7,0,0,,,top_closure.rst
top-eco-13,nlc_top,4,ECO,,8.4,0.0,-0.8,,0,,,top_closure.rst
top-eco-14,nlc_top,4,ECO,,17.6,0.0,5.2,,0,,,top_closure.rst
top-slew-1,nlc_top,4,ECO,,16.4,0.0,4.6,,0,,,top_closure.rst
top-signoff-8,nlc_top,4,sign-off,27226,16.4,0.0,4.6,,0,4127.9,,top_closure.rst
top-slew-2,nlc_top,4,ECO,,16.5,0.0,4.5,,0,,,top_closure.rst
top-signoff-9,nlc_top,4,sign-off,27226,16.5,0.0,4.5,,0,4127.9,,top_closure.rst
top-signoff-10,nlc_top,4,sign-off,27226,16.5,0.0,4.5,,0,4127.9,,top_closure.rst
top-bypass-1,nlc_top,4,ECO,,21.3,,4.1,,0,,,top_closure.rst
tile-signoff-4,nlc_tile,4,sign-off,23353,25.5,0.0,7.1,0,0,3035.6,57.9,release_1_0.rst
top-signoff-11,nlc_top,4,sign-off,25791,14.8,0.0,-0.1,,0,3968.5,,top_closure.rst
tile-signoff-5,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,top_closure.rst
tile-signoff-6,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,top_closure.rst
top-cts-7,nlc_top,4,clock tree,,10.3,0.0,10.0,,,,,top_closure.rst
top-route-7,nlc_top,4,detailed route,,-13.9,-13.9,-59.2,0,0,,,top_closure.rst
top-route-8,nlc_top,4,detailed route,,-16.1,-20.5,-37.2,0,0,,,top_closure.rst
top-eco-15,nlc_top,4,ECO,,10.1,,6.1,,0,,,top_closure.rst
tile-signoff-7,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,top_closure.rst
top-cts-8,nlc_top,4,clock tree,,11.2,0.0,9.7,,,,,top_closure.rst
top-route-9,nlc_top,4,detailed route,,-7.9,,-12.4,0,0,,,top_closure.rst
top-eco-16,nlc_top,4,ECO,,-8.7,,2.1,,0,,,top_closure.rst
top-eco-17,nlc_top,4,ECO,,3.0,,0.8,,0,,,top_closure.rst
top-slew-3,nlc_top,4,ECO,,1.6,,-0.7,,0,,,top_closure.rst
top-skew-1,nlc_top,4,ECO,,14.6,,-0.7,,0,,,top_closure.rst
top-hold-1,nlc_top,4,ECO,,14.6,,2.2,,0,,,top_closure.rst
top-signoff-12,nlc_top,4,sign-off,,14.6,0.0,2.2,,0,3991.7,,top_closure.rst
top-signoff-13,nlc_top,4,sign-off,,14.6,0.0,2.2,,0,3991.7,,top_closure.rst
tile-signoff-8,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,top_closure.rst
top-signoff-14,nlc_top,4,sign-off,,14.6,0.0,2.2,,0,3991.7,,top_closure.rst
tile-signoff-9,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,top_closure.rst
top-signoff-15,nlc_top,4,sign-off,,14.6,0.0,2.2,,0,3991.7,,top_closure.rst
tile-signoff-10,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0.rst
tile-release-1,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0.rst
top-signoff-16,nlc_top,4,sign-off,26011,14.6,0.0,2.2,,0,3991.7,,release_1_0.rst
top-release-1,nlc_top,4,sign-off,26011,14.6,0.0,2.2,,0,3991.7,,release_1_0.rst
tile-signoff-11,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0.rst
top-signoff-17,nlc_top,4,sign-off,26011,14.6,0.0,2.2,,0,3991.7,,release_1_0.rst
top-route-10,nlc_top,4,detailed route,,-48.2,-51.6,-8.3,0,0,,,release_1_0_repairs.rst
tile-signoff-12,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0_repairs.rst
tile-signoff-13,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0_repairs.rst
tile-signoff-14,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0_repairs.rst
top-route-11,nlc_top,4,detailed route,,-48.2,-51.6,-8.3,0,0,,,release_1_0_repairs.rst
top-eco-18,nlc_top,4,ECO,,-37.0,,0.5,,0,,,release_1_0_repairs.rst
top-eco-19,nlc_top,4,ECO,,17.6,,5.4,,0,,,release_1_0_repairs.rst
top-slew-4,nlc_top,4,ECO,,11.0,,5.6,,0,,,release_1_0_repairs.rst
top-skew-2,nlc_top,4,ECO,,11.0,,5.7,,0,,,release_1_0_repairs.rst
top-hold-2,nlc_top,4,ECO,,11.0,,5.8,,0,,,release_1_0_repairs.rst
top-signoff-18,nlc_top,4,sign-off,26263,11.0,0.0,5.8,,0,4014.6,,release_1_0_repairs.rst
top-signoff-19,nlc_top,4,sign-off,26263,11.0,0.0,5.8,,0,4014.6,,release_1_0_repairs.rst
tile-signoff-15,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0_repairs.rst
top-signoff-20,nlc_top,4,sign-off,26263,11.0,0.0,5.8,,0,4014.6,,release_1_0_repairs.rst
tile-signoff-16,nlc_tile,4,sign-off,23353,26.1,0.0,7.9,0,0,3036.7,58.0,release_1_0_repairs.rst
top-signoff-21,nlc_top,4,sign-off,26263,11.0,0.0,5.8,,0,4014.6,,release_1_0_repairs.rst

run,level,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,core area um2,cell area um2,utilization %,record
lane place 1,blic_lane,detailed placement,109.7,0.0,-6.1,,,7561.7,2621.9,54.41,lane_place.rst
lane place 2,blic_lane,detailed placement,70.2,0.0,-6.3,,,7536.8,2614.5,54.49,lane_place.rst
top place 1,blic,detailed placement,-497.4,-6683.2,-1.7,,,53238.2,2239.8,69.30,top_place.rst
top place 2,blic,detailed placement,20.0,0.0,-2.6,,,53100.1,2270.9,69.26,top_place.rst
lane place 3,blic_lane,detailed placement,66.6,0.0,-6.3,,,7536.8,2650.5,54.97,lane_place.rst
top place 3,blic,detailed placement,-1.9,-1.9,0.5,,,53100.1,,69.36,top_place.rst
top place 4,blic,detailed placement,80.2,0.0,4.8,,,53100.1,2348.0,69.40,top_place.rst
lane route 1,blic_lane,GDS and sign-off,82.6,0.0,11.7,0,50,7536.8,2813.5,57.59,lane_route.rst
lane route 2,blic_lane,GDS and sign-off,45.0,0.0,11.1,0,0,7536.8,2806.7,57.50,lane_route.rst
top route 1,blic,GDS,-16.2,-2944.3,15.1,0,0,53100.1,,,top_route.rst
top route 2,blic,GDS and sign-off,138.4,0.0,2.1,0,0,53100.1,2648.9,70.06,top_route.rst
lane route 3,blic_lane,GDS and sign-off,104.4,0.0,9.5,0,0,7536.8,2786.1,57.22,lane_route.rst
top route 3,blic,GDS and sign-off,123.5,0.0,11.0,0,0,53100.1,2686.2,70.13,top_route.rst
lane route 4,blic_lane,GDS and sign-off,48.1,0.0,11.1,0,0,8009.1,2789.6,53.91,lane_utilization.rst
top route 4,blic,GDS and sign-off,119.5,0.0,7.5,0,0,55287.4,2662.8,70.81,lane_utilization.rst
top route 5,blic,GDS,1.1,0.0,6.7,,0,55287.4,,,port_clocks.rst
lane route 5,blic_lane,GDS and timing sign-off,86.3,0.0,10.4,,0,8009.1,,53.87,port_clocks.rst
top route 6,blic,GDS and timing sign-off,124.4,0.0,9.7,,0,55287.4,,70.84,port_clocks.rst
lane route 6,blic_lane,GDS and timing sign-off,44.6,0.0,10.2,0,0,8009.1,2778.4,53.77,flow_closure.rst
top route 7,blic,GDS and timing sign-off,149.1,0.0,4.4,1,0,55287.4,2674.2,70.83,flow_closure.rst
lane route 7,blic_lane,GDS,23.0,0.0,8.1,,0,8009.1,,,port_clocks.rst
top route 8,blic,GDS,19.3,0.0,6.0,,0,55287.4,,,port_clocks.rst
release lane,blic_lane,GDS and whole sign-off (PASS),44.6,0.0,10.2,0,0,8009.1,2778.4,53.77,release.rst
release top,blic,GDS and whole sign-off (PASS),149.1,0.0,4.4,1,0,55287.4,2674.2,,release.rst
release ECO lane,blic_lane_eco,ECO edit and whole sign-off (PASS),44.6,0.0,10.3,0,0,8009.1,2779.2,53.78,release.rst
release ECO top,blic_eco,GDS and whole sign-off (PASS),149.1,0.0,4.4,1,0,55287.4,2674.2,,release.rst
rebuild lane at 31c06b9,blic_lane,GDS and whole sign-off with release bars (PASS),44.6,0.0,10.2,0,0,8009.1,2778.4,53.77,release.rst
rebuild top at 31c06b9,blic,GDS and whole sign-off with release bars (PASS),149.1,0.0,4.4,1,0,55287.4,2674.2,,release.rst
rebuild ECO lane at 31c06b9,blic_lane_eco,ECO edit and whole sign-off with release bars (PASS),44.6,0.0,10.3,0,0,8009.1,2779.2,53.78,release.rst
1.1 run 2 top,blic,GDS (flow timing),11.6,0.0,5.4,,,,,,recovery_1_1.rst
1.1 run 3 lane,blic_lane,GDS (flow timing),46.2,0.0,11.4,,,8009.1,,52.47,recovery_1_1.rst
1.1 run 3 top,blic,GDS (flow timing),26.4,0.0,8.2,,,,,,recovery_1_1.rst
1.1 run 4 top,blic,GDS (flow timing),151.6,0.0,9.5,,,,,,recovery_1_1.rst
1.1 run 5 top,blic,GDS and sign-off slack (PASS),165.8,0.0,8.5,,,,,,recovery_1_1.rst
1.1 run 7 top,blic,GDS (flow timing),96.0,0.0,9.6,,,,,,recovery_1_1.rst
1.1 run 8 lane,blic_lane,GDS and sign-off slack (PASS),82.5,0.0,10.9,,,8009.1,2687.9,52.64,recovery_1_1.rst
1.1 run 8 top,blic,GDS and sign-off slack (PASS),152.7,0.0,8.2,,,,,,recovery_1_1.rst
1.1 run 9 top,blic,GDS and sign-off slack (PASS),153.7,0.0,8.5,,,55287.4,2371.7,,recovery_1_1.rst
1.2 grade run 1 lane,blic_lane,GDS and sign-off slack (PASS),40.2,0.0,9.7,,,8009.1,,,speed_grade.rst
1.2 grade run 1 top,blic,GDS and sign-off slack (FAIL),-12.1,,-9.1,,,,,,speed_grade.rst
1.2 grade run 2 lane,blic_lane,GDS and sign-off slack (PASS),50.2,0.0,9.8,,,8009.1,,,speed_grade.rst
1.2 grade run 2 top,blic,GDS and sign-off slack (FAIL),-11.3,,-6.9,,,,,,speed_grade.rst
1.2 grade run 3 top,blic,GDS and sign-off slack (FAIL),-11.2,,0.9,,,,,,speed_grade.rst
1.2 grade run 4 top,blic,GDS and sign-off slack (FAIL),7.8,,-18.7,,,,,,speed_grade.rst
1.2 grade run 5 top,blic,GDS and sign-off slack (FAIL),-1.4,,-2.5,,,,,,speed_grade.rst
1.2 grade run 6 top,blic,GDS and sign-off slack (FAIL),-12.6,,4.5,,,,,,speed_grade.rst
1.2 grade run 7 top,blic,GDS and sign-off slack (PASS),2.9,0.0,1.3,,,,,,speed_grade.rst
1.2 grade run 8 top,blic,GDS and sign-off slack (FAIL),-14.2,,7.6,,,,,,speed_grade.rst
1.2 grade run 11 top,blic,GDS and sign-off slack (FAIL),2.6,,-0.4,,,,,,speed_grade.rst
1.2 grade run 12 top,blic,GDS and sign-off slack (PASS),3.2,0.0,2.7,,,55287.4,2392.3,,speed_grade.rst
1.2 grade run 13 top,blic,GDS and sign-off slack (FAIL),-0.2,,-0.4,,,,,,speed_grade.rst
1.2 grade run 14 top,blic,GDS (flow timing),-11.3,-727.9,-0.6,,,,,,speed_grade.rst
1.2 grade run 15 top,blic,GDS (flow timing),-17.9,-1607.2,1.7,,,,,,speed_grade.rst
1.2 release grade lane,blic_lane,release build sign-off (PASS),50.2,0.0,9.8,,,8009.1,2733.4,53.21,release.rst
1.2 release grade top,blic,release build sign-off (PASS),3.2,0.0,2.7,,,,2392.3,,release.rst
1.2 release 800 lane,blic_lane,release build sign-off (PASS),82.5,0.0,10.9,,,8009.1,2687.9,52.64,release.rst
1.2 release 800 top,blic,release build sign-off (PASS),151.2,0.0,8.5,,,,2369.7,,release.rst
1.3 coupling run 1 top,blic,sign-off slack only (twice the spacing on M2 to M7),3.2,0.0,2.8,,,,,,coupling.rst
1.3 coupling run 2 top,blic,sign-off slack only (four times on M4 to M7),2.1,0.0,7.5,,,,,,coupling.rst
1.3 coupling run 3 top,blic,sign-off slack only (reference offsets; dropped),-0.5,,1.8,,,,,,coupling.rst
1.3 coupling run 4 top,blic,sign-off slack only (port hold margin 7 ps),3.9,0.0,2.2,,,,,,coupling.rst
1.3 coupling run 5 top,blic,sign-off slack only (port hold margin 8 ps; kept),5.1,0.0,1.8,,,,,,coupling.rst
1.3 coupling run 6 top,blic,sign-off slack only (port setup margin -8 ps),-2.3,,5.1,,,,,,coupling.rst
1.3 release 800 lane,blic_lane,release build sign-off (PASS),82.5,0.0,10.9,,,8009.1,2687.9,52.64,release.rst
1.3 release 800 top,blic,release build sign-off (PASS),151.2,0.0,8.5,,,,2369.7,,release.rst
1.3 release 800 eco lane,blic_lane,release build sign-off of the revision (PASS),82.5,0.0,9.3,,,8009.1,2688.6,52.65,release.rst
1.3 release 800 eco top,blic,release build sign-off of the revision (PASS),151.2,0.0,8.5,,,,2369.7,,release.rst
1.3 release grade lane,blic_lane,release build sign-off (PASS),50.2,0.0,9.8,,,8009.1,2733.4,53.21,release.rst
1.3 release grade top,blic,release build sign-off (PASS),5.1,0.0,1.8,,,,2396.0,,release.rst
1.3 release grade eco lane,blic_lane,release build sign-off of the revision (PASS),50.1,0.0,9.2,,,8009.1,2733.6,53.21,release.rst
1.3 release grade eco top,blic,release build sign-off of the revision (PASS),5.1,0.0,1.8,,,,2396.0,,release.rst
1.4 spares lane,blic_lane,working build sign-off with spares (PASS),82.5,0.0,11.0,,,8009.1,,52.95,spares.rst
1.4 spares eco lane,blic_lane,working build sign-off of the metal-only revision (record fails on eco_cells),82.5,0.0,5.8,,,8009.1,,52.95,spares.rst
1.4 spares grade lane,blic_lane,working build sign-off with spares (PASS),50.1,0.0,9.8,,,8009.1,,53.53,spares.rst
1.4 spares grade eco lane,blic_lane,working build sign-off of the metal-only revision (record fails on eco_cells),50.2,0.0,8.9,,,8009.1,,53.53,spares.rst
1.4 spares grade top,blic,working build sign-off with spares (PASS),5.1,0.0,1.8,,,,,,spares.rst
1.4 mend trial lane,blic_lane,sign-off of the relaid lane after the first assertion mend (cd7ff5a; PASS),84.7,0.0,7.9,,,8009.1,2738.0,53.26,release.rst
1.4 mend trial top,blic,sign-off of the top against the relaid lane (cd7ff5a; PASS),135.3,0.0,8.9,,,,,,release.rst
1.4 mend trial grade lane,blic_lane,sign-off of the relaid lane after the first assertion mend (cd7ff5a; PASS),46.2,0.0,8.8,,,8009.1,2774.6,53.72,release.rst
1.4 mend trial grade top,blic,sign-off of the top against the relaid lane (cd7ff5a; PASS; coupling rule 636 of 648),0.5,0.0,1.5,,,,,,release.rst
f127066 lane,blic_lane,clean build sign-off with spares (PASS),82.5,0.0,11.0,,,8009.1,2713.1,52.95,release.rst
f127066 top,blic,clean build sign-off with spares (PASS),151.1,0.0,8.5,,,,2397.0,,release.rst
f127066 eco lane,blic_lane,clean build sign-off of the metal-only revision (PASS),82.5,0.0,5.8,,,8009.1,2713.1,52.95,release.rst
f127066 eco top,blic,clean build sign-off of the metal-only revision (PASS),151.1,0.0,8.5,,,,2397.0,,release.rst
f127066 grade lane,blic_lane,clean build sign-off with spares (PASS),50.1,0.0,9.8,,,8009.1,2759.1,53.53,release.rst
f127066 grade top,blic,clean build sign-off with spares (PASS),5.1,0.0,1.75,,,,2411.8,,release.rst
f127066 grade eco lane,blic_lane,clean build sign-off of the metal-only revision (PASS),50.2,0.0,8.9,,,8009.1,2759.1,53.53,release.rst
f127066 grade eco top,blic,clean build sign-off of the metal-only revision (PASS),5.1,0.0,1.75,,,,2411.8,,release.rst

run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilisation_pct,die_um,core_um,lanes,commit
r01-snapshot-1622,place,-2.485,-21.4,-0.578,,,519938,27811,51.8,3405 x 1950,2685 x 1225,2,uncommitted
r02-lanes2,place,-3.238,-45.6,-0.727,,,1077151,62934,50.7,3405 x 2385,2685 x 1659,2,192242e+changes
r03a-repair-only,place,-3.215,-21.5,-0.727,,,1077227,62939,50.7,3405 x 2385,2685 x 1659,2,192242e+changes
r03-channels-repair,place,-2.482,-20.4,-0.720,,,1080261,63299,50.8,3405 x 2385,2685 x 1659,2,3d4bbf8+changes
r04-one-lane,place,-3.452,-21.6,-0.730,,,912903,49673,51.2,3405 x 2249,2685 x 1523,1,96a1017
r05a-both-corners,place,-2.463,-20.7,-0.730,,,916179,50034,51.3,3405 x 2249,2685 x 1523,1,96a1017
r05-sounding-corner,place,-2.572,-20.5,-0.729,,,916693,50081,51.3,3405 x 2249,2685 x 1523,1,96a1017
r06-forwarded-clock,place,0.459,0.0,-0.729,,,916693,50081,51.3,3405 x 2249,2685 x 1523,1,96a1017
r07-clock-tree,cts,-0.067,-0.1,0.031,,,1068887,54409,55.0,3405 x 2249,2685 x 1523,1,96a1017
r08-global-route,grt,-0.093,-0.2,0.018,0,,1071566,54758,55.1,3405 x 2249,2685 x 1523,1,96a1017
r09-detailed-route,eco,-0.002,-0.0,-0.016,0,2725,1071566,54758,55.1,3405 x 2249,2685 x 1523,1,96a1017
r10-macro-obstruction,route,-1.479,-20.8,-0.100,0,0,1077249,55170,55.2,3405 x 2249,2685 x 1523,1,96a1017
r11-growth-1.5,place,0.010,0.0,-0.729,,,915949,49970,48.0,3405 x 2355,2685 x 1629,1,860c840
r12a-core-1.5,grt,-0.124,-0.3,-0.022,0,,1110551,60200,52.4,3405 x 2355,2685 x 1629,1,1331510
r12-full-pass,eco,-1.416,-8.7,0.021,0,0,1128475,61753,51.2,3405 x 2408,2685 x 1682,1,1331510
r13a-engine-region,cts,-2.918,-45.2,0.034,,,1110500,58114,50.8,3405 x 2408,2685 x 1682,1,85f98e4+changes
r13-engine-channel,eco,-0.327,-1.2,0.019,0,0,1127446,62085,51.1,3405 x 2408,2685 x 1682,1,d9a1920
r19-area-closure,eco,0.033,0.0,-0.095,0,0,1110747,63726,50.8,3405 x 2408,2685 x 1682,1,e26acbe
r20-eco-last,eco,0.012,0.0,0.004,0,0,1110879,63735,50.8,3405 x 2408,2685 x 1682,1,27e77c0
r21-port-skew,eco,0.012,0.0,0.003,0,0,1110912,63737,50.8,3405 x 2408,2685 x 1682,1,d53a3a3
r22-clean-signoff,eco,0.012,0.0,0.003,0,0,1110912,63737,50.8,3405 x 2408,2685 x 1682,1,d53a3a3

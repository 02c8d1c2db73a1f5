run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilisation_pct,die_um,core_um,lanes,commit
r01-snapshot-1622,spirula,place,-2.485,-21.4,-0.578,,,519938,27811,51.8,3405 x 1950,2685 x 1225,2,uncommitted
r02-lanes2,spirula,place,-3.238,-45.6,-0.727,,,1077151,62934,50.7,3405 x 2385,2685 x 1659,2,192242e+changes
r03a-repair-only,spirula,place,-3.215,-21.5,-0.727,,,1077227,62939,50.7,3405 x 2385,2685 x 1659,2,192242e+changes
r03-channels-repair,spirula,place,-2.482,-20.4,-0.720,,,1080261,63299,50.8,3405 x 2385,2685 x 1659,2,3d4bbf8+changes
r04-one-lane,spirula,place,-3.452,-21.6,-0.730,,,912903,49673,51.2,3405 x 2249,2685 x 1523,1,96a1017
r05a-both-corners,spirula,place,-2.463,-20.7,-0.730,,,916179,50034,51.3,3405 x 2249,2685 x 1523,1,96a1017
r05-sounding-corner,spirula,place,-2.572,-20.5,-0.729,,,916693,50081,51.3,3405 x 2249,2685 x 1523,1,96a1017
r06-forwarded-clock,spirula,place,0.459,0.0,-0.729,,,916693,50081,51.3,3405 x 2249,2685 x 1523,1,96a1017
r07-clock-tree,spirula,cts,-0.067,-0.1,0.031,,,1068887,54409,55.0,3405 x 2249,2685 x 1523,1,96a1017
r08-global-route,spirula,grt,-0.093,-0.2,0.018,0,,1071566,54758,55.1,3405 x 2249,2685 x 1523,1,96a1017
r09-detailed-route,spirula,eco,-0.002,-0.0,-0.016,0,2725,1071566,54758,55.1,3405 x 2249,2685 x 1523,1,96a1017
r10-macro-obstruction,spirula,route,-1.479,-20.8,-0.100,0,0,1077249,55170,55.2,3405 x 2249,2685 x 1523,1,96a1017
r11-growth-1.5,spirula,place,0.010,0.0,-0.729,,,915949,49970,48.0,3405 x 2355,2685 x 1629,1,860c840
r12a-core-1.5,spirula,grt,-0.124,-0.3,-0.022,0,,1110551,60200,52.4,3405 x 2355,2685 x 1629,1,1331510
r12-full-pass,spirula,eco,-1.416,-8.7,0.021,0,0,1128475,61753,51.2,3405 x 2408,2685 x 1682,1,1331510
r13a-engine-region,spirula,cts,-2.918,-45.2,0.034,,,1110500,58114,50.8,3405 x 2408,2685 x 1682,1,85f98e4+changes
r13-engine-channel,spirula,eco,-0.327,-1.2,0.019,0,0,1127446,62085,51.1,3405 x 2408,2685 x 1682,1,d9a1920
r19-area-closure,spirula,eco,0.033,0.0,-0.095,0,0,1110747,63726,50.8,3405 x 2408,2685 x 1682,1,e26acbe
r20-eco-last,spirula,eco,0.012,0.0,0.004,0,0,1110879,63735,50.8,3405 x 2408,2685 x 1682,1,27e77c0
r21-port-skew,spirula,eco,0.012,0.0,0.003,0,0,1110912,63737,50.8,3405 x 2408,2685 x 1682,1,d53a3a3
r22-clean-signoff,spirula,eco,0.012,0.0,0.003,0,0,1110912,63737,50.8,3405 x 2408,2685 x 1682,1,d53a3a3
r23-defines-rebuild,spirula,eco,0.012,0.0,0.003,0,0,1110912,63737,50.8,3405 x 2408,2685 x 1682,1,5dbaaef
d03-485-rows,spirula_two_lane,grt,-0.418,-1.5,-0.412,0,,1272600,76803,49.9,3405 x 2559,2685 x 1833,2,5dbaaef
d04-472-rows,spirula_two_lane,grt,-0.637,-11.3,-0.792,0,,1270519,76943,51.2,3405 x 2510,2685 x 1784,2,7fa1020+changes
d05-first-full-pass,spirula_two_lane,eco,0.080,0.0,0.016,0,0,1289347,78196,51.6,3405 x 2510,2685 x 1784,2,6aad9d1
d06-clock-branches,spirula_two_lane,eco,0.022,0.0,0.021,0,0,1281420,77723,51.4,3405 x 2510,2685 x 1784,2,e59d3c3
r24-rebuild-e59d3c3,spirula,eco,0.012,0.0,0.003,0,0,1110912,63737,50.8,3405 x 2408,2685 x 1682,1,e59d3c3
d07-eco-last-rounds,spirula_two_lane,eco,0.025,0.0,0.021,0,0,1281650,77745,51.4,3405 x 2510,2685 x 1784,2,e59d3c3
r25-eco-last-rounds,spirula,eco,0.012,0.0,0.022,0,0,1111115,63750,50.8,3405 x 2408,2685 x 1682,1,e59d3c3
r27-clean-9f113bd,spirula,eco,0.103,0.0,0.021,0,0,1110447,63835,50.8,3405 x 2408,2685 x 1682,1,9f113bd
r28-clean-ded8145,spirula,eco,0.079,0.0,0.021,0,0,1117282,63951,50.9,3405 x 2408,2685 x 1682,1,ded8145
r29-clean-7a6c472,spirula,eco,0.024,0.0,0.021,0,0,1116012,63869,50.9,3405 x 2408,2685 x 1682,1,7a6c472
d11-clean-307c7b0,spirula_two_lane,eco,0.013,0.0,0.021,0,0,1289583,78025,51.6,3405 x 2510,2685 x 1784,2,307c7b0

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
001,cpa_expander,place,0.037,0.000,0.000,0.099,,4849,23073,d9632ff+flow
002,cpa_bank,place,-0.001,-0.001,0.001,0.100,,3821,25781,d9632ff+flow
003,cpa_bank,cts,0.000,,0.010,,,,,d9632ff+flow
004,cpa_bank,grt,-0.057,,0.010,no convergence,,,,f9eebe4
005,cpa_expander,signoff,0.001,0.000,0.003,0,2,3252,26586,b4fa749
006,cpa_bank,signoff,-0.012,-0.012,0.006,0,0,3673,27770,b4fa749
007,cpa_top,place,0.072,0.000,0.014,,,1450,10096,1a0ad8c
008,cpa_expander,signoff,0.019,0.000,,0,0,,,1a0ad8c
009,cpa_top,place,0.107,0.000,0.013,,,1446,10071,1a0ad8c
010,cpa_bank,signoff,-0.030,-0.066,0.007,0,0,3619,27377,51b39f7
011,cpa_expander,signoff,-0.014,-0.036,0.001,0,0,3031,23842,51b39f7
012,cpa_top,route,0.003,0.000,0.010,0,0,,,2d77ee1+trial
013,cpa_expander,signoff,0.081,0.000,0.002,0,0,2966,23286,7a57c89-scratch
014,cpa_top,signoff,0.092,0.000,-0.361,0,0,1602,11262,7a57c89
015,cpa_bank,signoff,-0.001,-0.001,0.005,0,0,3631,,8255bad
016,cpa_top,route,,,,0,,,,38f98e0
017,cpa_bank,signoff,0.009,0.000,0.006,0,0,3634,27497,06ee446
018,cpa_expander,signoff,0.080,0.000,0.009,0,0,2968,23304,06ee446
019,cpa_top,signoff,0.185,0.000,0.007,0,0,1580,11052,06ee446
020,cpa_bank,signoff,0.005,0.000,0.007,0,0,3643,,817c7e9
021,cpa_expander,signoff,0.079,0.000,0.004,0,0,2968,,817c7e9
023,cpa_expander,signoff,0.078,0.000,0.007,0,0,2967,23296,be24eee
024,cpa_bank,signoff,0.016,0.000,0.007,0,0,3642,27592,be24eee
025,cpa_top,signoff,0.156,0.000,0.003,0,0,1585,11128,92624dd
026,cpa_top,eco,,,,,,1681,12444,e469d1e
027,cpa_top,signoff,0.156,0.000,0.003,0,0,1586,11140,580a715
028,cpa_top,eco-trial,0.201,0.000,-0.000,0,0,1600,11350,a3d8251
029,cpa_top,eco-trial,0.200,0.000,0.006,0,0,1611,11505,a3d8251
030,cpa_bank,signoff,0.016,0.000,0.007,0,0,3642,27592,28533e9
030,cpa_expander,signoff,0.078,0.000,0.007,0,0,2967,23296,28533e9
030,cpa_top,signoff,0.200,0.000,0.006,0,0,1611,11505,28533e9
040,cpa_bank,b0-route-trials,,,,,,,,541c1d6
041,cpa_expander,b0-signoff,0.080,0.000,0.003,0,0,2972,23311,541c1d6
042,cpa_bank,b0-signoff,0.014,0.000,0.003,0,0,3651,27621,541c1d6
043,cpa_top,b0-signoff,0.125,0.000,0.002,0,0,1589,11150,541c1d6
044,cpa_top,b0-signoff,0.170,0.000,0.003,0,0,1615,11522,fc87361
031,cpa_bank,release,0.016,0.000,0.007,0,0,3642,27592,a9cf65f
031,cpa_expander,release,0.078,0.000,0.007,0,0,2967,23296,a9cf65f
031,cpa_top,release,0.200,0.000,0.006,0,0,1611,11505,a9cf65f
045,cpa_bank,b0-signoff,0.014,0.000,0.003,0,0,3651,27621,9680892
045,cpa_expander,b0-signoff,0.080,0.000,0.003,0,0,2972,23311,9680892
045,cpa_top,b0-signoff,0.170,0.000,0.003,0,0,1615,11522,9680892
032,cpa_bank,release,0.016,0.000,0.007,0,0,3642,27592,e18cef0
032,cpa_expander,release,0.078,0.000,0.007,0,0,2967,23296,e18cef0
032,cpa_top,release,0.200,0.000,0.006,0,0,1611,11505,e18cef0
032,cpa_bank,b0-release,0.014,0.000,0.003,0,0,3651,27621,e18cef0
032,cpa_expander,b0-release,0.080,0.000,0.003,0,0,2972,23311,e18cef0
032,cpa_top,b0-release,0.170,0.000,0.003,0,0,1615,11522,e18cef0
033,cpa_bank,release,0.016,0.000,0.007,0,0,3642,27592,8a8ef99
033,cpa_expander,release,0.078,0.000,0.007,0,0,2967,23296,8a8ef99
033,cpa_top,release,0.200,0.000,0.006,0,0,1611,11505,8a8ef99
033,cpa_bank,b0-release,0.014,0.000,0.003,0,0,3651,27621,8a8ef99
033,cpa_expander,b0-release,0.080,0.000,0.003,0,0,2972,23311,8a8ef99
033,cpa_top,b0-release,0.170,0.000,0.003,0,0,1615,11522,8a8ef99
052,cpa_expander,c0-final,0.045,0.000,0.005,,,2988,23736,507754d
053,cpa_bank,c0-final,0.008,0.000,0.001,,,3991,30994,507754d
054,cpa_expander,c0-final,0.066,0.000,0.005,,,3006,23613,23ff35e+flow
054,cpa_bank,c0-final,0.015,0.000,0.004,,,4038,31111,23ff35e+flow
055,cpa_top,c0-final,0.179,0.000,0.006,,,1500,9971,125c996
056,cpa_bank,release,0.016,0.000,0.007,0,0,3642,27592,fe1b10e
056,cpa_expander,release,0.078,0.000,0.007,0,0,2967,23296,fe1b10e
056,cpa_top,release,0.200,0.000,0.006,0,0,1611,11505,fe1b10e
056,cpa_bank,b0-release,0.014,0.000,0.003,0,0,3651,27621,fe1b10e
056,cpa_expander,b0-release,0.080,0.000,0.003,0,0,2972,23311,fe1b10e
056,cpa_top,b0-release,0.170,0.000,0.003,0,0,1615,11522,fe1b10e
056,cpa_bank,c0-release,0.015,0.000,0.004,0,0,4038,31111,fe1b10e
056,cpa_expander,c0-release,0.066,0.000,0.005,0,0,3006,23613,fe1b10e
056,cpa_top,c0-release,0.179,0.000,0.006,0,0,1500,9971,fe1b10e
058,cpa_bank,c1-signoff,0.015,0.000,0.004,0,0,4038,31111,f5d0d1b
058,cpa_expander,c1-signoff,0.066,0.000,0.005,0,0,3006,23613,f5d0d1b
058,cpa_top,c1-signoff,0.178,0.000,0.006,0,0,1500,9971,f5d0d1b
060,cpa_expander,d0-trim-signoff,0.101,0.000,-0.003,0,0,3204,25360,79b8a1e
060,cpa_expander,d0-touchup-signoff,0.101,0.000,0.006,0,0,3204,25362,ed1b5d3
060,cpa_bank,d0-eco,-0.010,-0.108,0.004,0,,,,79b8a1e
060,cpa_bank,d0-trim-signoff,0.002,0.000,0.002,0,0,4011,31965,79b8a1e
061,cpa_bank,d0-touchup-series-signoff,-0.008,,0.004,0,0,4011,,d1858fd+flow
061,cpa_bank,d0-touchup-copy1-signoff,0.005,0.000,0.004,0,0,4011,,9252b1a
061,cpa_bank,d0-touchup-signoff,0.006,0.000,0.004,0,0,4011,30948,28fdd23
061,cpa_expander,d0-touchup-signoff,0.101,0.000,0.006,0,0,3204,25362,28fdd23
061,cpa_top,d0-signoff-crossings,0.100,0.000,0.005,0,0,1534,10273,28fdd23
061,cpa_top,d0-signoff,0.100,0.000,0.005,0,0,1534,10273,b21d627
062,cpa_bank,d0-grt-join-first,,,,no convergence,,,,e17b367
062,cpa_bank,d0-grt-join-ndr,,,,339,,,,9ab3219
062,cpa_bank,d0-grt-join-adjust5,,,,22,,,,8ebab4b
062,cpa_bank,d0-grt-join-adjust0,0.002,0.000,0.010,0,,,,9c47ae7
062,cpa_bank,d0-route-join,,,,0,0,,,9c47ae7
062,cpa_bank,d0-eco-join,-0.009,-0.019,0.005,0,2,,,9c47ae7
062,cpa_bank,d0-trim-join,,,,GRT-0703,,,,9c47ae7
062,cpa_expander,d0-touchup-signoff,0.101,0.000,0.006,0,0,3204,25362,9b61066
062,cpa_bank,d0-cts-join-final,0.005,,0.007,,,,,a2913de
062,cpa_bank,d0-grt-join-final,0.001,0.000,,0,,,,a2913de
062,cpa_bank,d0-route-join-final,,,,0,0,,,a2913de
063,cpa_bank,d0-cts,0.000,,0.010,,,,,06b1703
063,cpa_bank,d0-grt,0.001,0.000,,0,,,,06b1703
063,cpa_bank,d0-signoff,0.0045,0.000,0.0076,0,0,4045,30925,06b1703
063,cpa_expander,d0-signoff,0.101,0.000,0.006,0,0,3204,25110,06b1703
063,cpa_top,d0-signoff,0.1237,0.000,0.0024,0,0,1482,9627,6b9aeb3
064,cpa_bank,d0-signoff,0.0087,0.000,0.0035,0,0,4046,30932,48b1113
064,cpa_expander,d0-signoff,0.1006,0.000,0.0061,0,0,3204,25110,48b1113
064,cpa_top,d0-trim,-0.00345,-0.02752,0.00723,GRT-0703,,,,48b1113
065,cpa_bank,d0-signoff,0.0087,0.000,0.0035,0,0,4046,30932,c9b8e64
065,cpa_expander,d0-signoff,0.1006,0.000,0.0061,0,0,3204,25110,c9b8e64
065,cpa_top,d0-trim,0.0054,0.000,,,0,,,c9b8e64
065,cpa_top,d0-signoff,0.1511,0.000,0.0061,0,0,1491,9722,c9b8e64
066,cpa_bank,d0-route-wait,,,,0,140,,,80b95b3
066,cpa_bank,d0-grt-oram-m5m6-half,,,,22,,,,3ea807c
066,cpa_bank,d0-route-oram-m6,,,,0,22,,,020ef8e
066,cpa_bank,d0-grt,-0.0004,-0.0007,,0,,,,f192e1f
066,cpa_bank,d0-route,,,,0,0,,,f192e1f
067,cpa_expander,d0-grt-flow-layers,,,,169,,,,ace5218
067,cpa_expander,d0-grt-m4m6-none,,,,0,,,,79c4597
067,cpa_expander,d0-route-stopped,,,,0,3425,,,79c4597
067,cpa_bank,d0-signoff,0.0079,0.000,0.0043,0,0,4264,32994,79c4597
068,cpa_expander,d0-grt,0.0119,0.000,,0,,,,ef8e8de
068,cpa_expander,d0-grt-flow-layers,,,,0,,,,ef8e8de
068,cpa_expander,d0-grt-m2-65-m3-50-stopped,,,,0,,,,ef8e8de
068,cpa_expander,d0-route,,,,0,0,,,ef8e8de
068,cpa_expander,d0-eco-route,0.0163,,-0.0030,0,0,,,ef8e8de
068,cpa_bank,d0-signoff,0.0079,0.000,0.0043,0,0,4264,32994,ef8e8de
069,cpa_expander,d0-signoff-touchup-failed-clocks,0.0160,,0.0024,0,0,3658,27563,2570042
069,cpa_expander,d0-signoff-touchup-copy-failed-hold,0.0160,,-0.0076,0,0,3659,27573,2570042+touchup-copy
069,cpa_top,d0-final-trial,0.0224,,,0,0,,9973,2570042
069,cpa_expander,d0-touchup-start-after-trim-60ps,0.0163,,-0.0100,0,0,,,aaef7c4

run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
001,detailed placement,-49.5,-162.7,9.7,0,not routed,22123
002,detailed placement,-92.6,-1332.0,10.3,0,not routed,22070
003,detailed placement,-106.4,-8277.8,9.7,2,not routed,22141
004,detailed placement,-57.1,-4035.6,10.0,0,not routed,22176
005,detailed placement,-208.4,-59888.5,11.0,0,not routed,22348
006,detailed placement,-72.7,-4875.5,6.6,9,not routed,22327
007,detailed placement,0.2,0.0,6.2,13,not routed,22524
008,detailed route (stand-in),27.6,not read,3.1,not read,not checked,not read
009,global route,18.1,0.0,10.0,17,not routed,24105
010,GDS and sign-off,17.2,0.0,8.8,13,2,23630
011,GDS and sign-off in part,6.9,0.0,8.5,9,0,23343
012,whole sign-off of run 011,6.9,0.0,8.5,9,0,23343
013,GDS and sign-off in part,5.6,0.0,5.5,5,0,23131
014,GDS and whole sign-off,15.8,0.0,5.9,28,0,23084
015,ECO round on run 014 (flow extraction),1.1,0.0,5.0,incremental,0,23084
016,GDS and whole sign-off,15.4,0.0,9.4,20,0,22571
019,GDS and whole sign-off (release 1.0),3.3,0.0,10.6,1,0,22661
020,functional ECO on run 019 and whole sign-off (release 1.1),3.6,0.0,10.7,not read,0,22956
021,new layout in release 1.1's outline, repair round and whole sign-off (release 1.2),11.4,0.0,8.1,not read,0,22626
022,rewiring ECO on run 020 and whole sign-off (release 1.2 replacing run 021),3.9,0.0,9.0,not read,0,22993
023-p0,trial: route (flow of release 1.2 on its RTL),-10.4,not read,8.1,not read,not read,22709
023-p1a,trial: route (root cells by load),4.5,not read,9.5,not read,not read,22630
023-p1,trial: stopped at routing (RVT floor 20 ps),not routed,not read,not read,not read,not read,not read
023-p3,trial: stopped at routing (RVT tiers),not routed,not read,not read,not read,not read,not read
023-p4,trial: route (gates of 128 bits),-4.3,not read,8.9,not read,not read,22698
023-p5,trial: stopped at global route (stock power recovery),not routed,not read,not read,not read,not read,not read
023-p6,trial: route (delay cells for hold),-0.5,not read,8.7,not read,not read,not read
023-p7,trial: route (SLVT to LVT),-3.9,not read,8.8,not read,not read,not read
023-p8,trial: route (hold margin 0),-3.8,not read,7.0,not read,not read,22659
023-p9,trial: stopped at routing (gates of 64 bits),not routed,not read,not read,not read,not read,not read
023-p10,trial: route (downsizing after the tree),-23.9,not read,8.0,not read,not read,not read
023-p12,trial: route (leaves aimed at 72 ps),1.5,not read,8.9,not read,not read,22728
023-p13,trial: route (no BUFx12f in the tree),3.0,not read,6.9,not read,not read,not read
023-p14,trial: route (leaves aimed at 66 ps),-11.1,not read,6.5,not read,not read,22693
023-p15,trial: route (p12 at density 0.72),-11.8,not read,7.8,not read,not read,22671
023-p16,trial: route (p12 at density 0.80),-25.3,not read,6.1,not read,not read,not read
023,GDS and whole sign-off (release 1.3; new layout and repair round),11.2,0.0,9.0,not read,0,22728
024-c2,trial: route and repair round (ring entry choice and multiplier),8.5,0.0,6.6,not read,not read,22469
024-c3,trial: route and repair round (c2 and one S-box gate a unit),8.5,0.0,7.0,not read,not read,not read
024-c4,trial: route and repair round (c3 with scan order and SRAM taps),10.2,0.0,7.6,not read,not read,not read
024-c5,trial: route and repair round (c4 with S-box gates by column),8.7,0.0,9.8,not read,not read,22565
024-c6,trial: route and repair round (c5 with the clock-path limit and a BUFx24 trunk),8.1,0.0,7.3,not read,not read,22574
024-t12,trial: route and repair round (c6 placement with a BUFx12f trunk),10.3,0.0,9.9,not read,not read,not read
024-t16,trial: route and repair round (c6 placement with a BUFx16f trunk),6.6,0.0,9.8,not read,not read,22538
024-tB,trial: route and repair round (c6 placement with a BUFx24 entry and a BUFx16f centre),8.8,0.0,10.3,not read,not read,22564
024,GDS and whole sign-off (release 1.4; new layout and repair round; electrical failed on one pin),8.9,0.0,10.6,not read,0,22564
025-tBs,trial: repair round at 310 ps on run 024's routed base,8.9,0.0,10.3,not read,0,22564
025-tC,trial: route and repair round (run 024's placement; the builder without the SDC's clock-path limit),11.9,0.0,9.6,not read,0,22605
025-tD,trial: clock tree (tC with the leaves aimed at 76 ps),-86.6,-5160.5,not read,not read,not routed,22266
025-tE,trial: clock tree (tC with -distance_between_buffers 150; the builder's figures as tC's),-91.7,-5761.7,not read,not read,not routed,22262
025-tF,trial: clock tree (tC with BUFx16f among the builder's cells),-83.2,-4657.4,not read,not read,not routed,22276
025,GDS and whole sign-off (release 1.4 second build; new tree and repair round at 310 ps),12.3,0.0,9.4,not read,0,22605
026-t1,trial: route and repair round (faults 1 to 3 mended),8.3,0.0,7.8,not read,0,22615
026-t2,trial: route and repair round (faults 1 to 4 mended; one clock pin over 80 ps at SS),8.0,0.0,8.4,not read,0,22597
026-t2w,trial: route and repair round (t2 with the clock trunk three tracks wide),8.1,0.0,8.5,not read,0,22586
026,GDS and whole sign-off (release 1.5; four RTL mends and the shift constraints; new layout with the trunk three tracks wide and repair round),8.1,0.0,8.2,not read,0,22586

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

run,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC,area_um2
001-tile-first-synthesis (8 slots),synth,,,,,,5537
001-tile-first-synthesis (4 slots),synth,,,,,,5240
002-top-first-synthesis,synth,,,,,,9950
003-tile-placement (outline for 8 slots),3_place,-4.02,-62.2,0.22,0.10,,5463
003-tile-placement,3_place,33.10,0,0.12,0.10,,5455
004-tile-hierarchy (flat synthesis),3_place,-10.53,-287.2,-0.03,0.10,,5192
003-tile-placement (commit ecbaa9d),3_place,65.20,0,0.25,0.10,,5480
006-top-placement (first floorplan),3_place,-321.7,-1987267,-7.3,0.10,,101762
006-top-placement (review floorplan),3_place,-337.2,-1136661,-8.1,0.10,,101447
007-tile-backend-trial,5_1_grt (failed),-10.2,-9034.4,-57.8,GRT-0232,,
006-top-placement (third floorplan),3_place,-279.4,-984540,-7.9,0.10,,101381
008-tile-first-routed-pass,6_final,3.4,0,0.6,0,0,5875
008-tile-first-routed-pass (sign-off),signoff,-6.6,-49.5,9.7,,0,5875
009-first-make-signoff (tile),6_final,30.4,0,11.4,0,0,6031
009-first-make-signoff (top),4_cts,-422.1,-2678041,-125.7,,,
010-top-to-gds (tile sign-off),signoff,22.7,0,10.5,,0,6030
010-top-to-gds (top with strips at 0.65),5_1_grt (stopped),,,,12117 band edges after 5 iterations,,
010-top-to-gds (top at 0.45),4_cts,-418.0,-1037840,-200.0,,,
010-top-to-gds (top at 0.45),5_1_grt,,,,99802,,
010-top-to-gds (top at 0.45),5_2_route (stopped),,,,,83772,
012-tile-cloning-and-top-trials (tile14 sign-off),signoff,24.7,0,9.5,,0,6093
012-tile-cloning-and-top-trials (toptrial),5_1_grt,,,,47670,,
012-tile-cloning-and-top-trials (top13),4_cts,-615.1,-1094111,-168.4,,,
012-tile-cloning-and-top-trials (top13),5_1_grt,-1027.3,-2902559,,67074,,
011-make-signoff (tile sign-off),signoff,26.0,0,9.9,,0,6074
011-make-signoff (top),4_cts,-628.8,-1574062,-168.4,,,
011-make-signoff (top),5_1_grt,-1086.9,-2788395,,55536,,
011-make-signoff (top),5_2_route,,,,,34172,
011-make-signoff (top sign-off),signoff,-1048.0,-3069000,-379.3,,34172,14225
013-make-signoff (top),5_1_grt,-808.2,-2431200,,68609,,
013-make-signoff (top),5_2_route,,,,,38045,
013-make-signoff (top sign-off),signoff,-807.5,-2015000,-214.6,,38045,14774
014-rtl-freeze (top16),5_1_grt,-854.9,-941356,-327.1,41212,,
016-tile-outline-and-copies (tile sign-off),signoff,22.5,0,7.5,0,0,6094
018-band-demand (band_t4),5_1_grt,-1751.7,-2554250,-505.9,91360,,16962
020-top-integration-trial (integ_t1),5_1_grt,-1439.4,-1408653,-254.4,77743,,108341
020-top-integration-trial (integ_t2),5_1_grt,,,,148852,,
017-scan-enable-and-clock-plan (cons_t3),4_1_cts,-345.7,,-64.5,,,
017-scan-enable-and-clock-plan (cons_t3),5_1_grt,-162.6,,-164.3,34727,,
021-tile-final (trial ea0c6dd),3_place,45.0,0,,,,5836
021-tile-final (trial 5c78f09),3_place,36.0,0,,,,6023
021-tile-final (tile build),6_final,35.0,0,4.4,0,0,6484
021-tile-final (tile sign-off),signoff,37.5,0,6.0,0,0,6447
022-top-fences (fence_t3),5_1_grt,-866.8,-1240808,,17010,,108337
022-top-fences (fence_t5),5_1_grt,-790.8,-1031495,,15192,,108279
023-top-clock-after-fences (clock_t1),4_1_cts,-320.4,,-37.7,,,
023-top-clock-after-fences (clock_t2),4_1_cts,-330.7,,-51.6,,,
023-top-clock-after-fences (main_t1),5_1_grt,-1236.4,-1099925,,16229,,
024-top-owner-gaps (hold1),5_1_grt,-885.0,-1196340,-141.5,19815,,
024-top-owner-gaps (og24),3_place,,,,4626,,
024-top-owner-gaps (og32),5_1_grt,-740.5,-681061,-64.9,7086,,
024-top-owner-gaps (og32hb),4_1_cts,-269.0,,-55.7,,,
024-top-owner-gaps (og32r),5_1_grt repair unfinished,-385.8,-289591,,7164,,
024-top-owner-gaps (og32d),5_2_route,,,,,1102,108469
025-top-paths-after-the-tree (tA),3_place,,,,2955,,
025-top-paths-after-the-tree (tA),4_1_cts,-252.9,-250656,-59.3,,,
025-top-paths-after-the-tree (tA),5_1_grt setup repair ended; hold repair stopped,-345.3,-263251,-133.3,7689,,
025-top-paths-after-the-tree (tB),3_place,,,,7585,,
025-top-paths-after-the-tree (tC),4_1_cts,-215.6,-204340,-35.5,,,
025-top-paths-after-the-tree (tD),3_place,,,,48341,,
025-top-paths-after-the-tree (tE),3_place,,,,655,,
025-top-paths-after-the-tree (tE),4_1_cts,-241.5,-184183,-62.7,,,
025-top-paths-after-the-tree (tEd),5_1_grt without the stage's repair,,,,1605,,
025-top-paths-after-the-tree (tF),3_place,,,,972,,
025-top-paths-after-the-tree (tF),4_1_cts,-228.2,-216826,-54.6,,,
025-top-paths-after-the-tree (tG),4_1_cts,-211.5,-198709,-61.4,,,
025-top-paths-after-the-tree (tEd),5_2_route 7 iterations,,,,,418,
025-top-paths-after-the-tree (tE),5_1_grt repair stopped,-307.2,-641262,,1721,,
025-top-paths-after-the-tree (tF),5_1_grt repair stopped,-339.0,-188793,,4052,,
026-top-repair-chains-port-enables-and-the-dispatch (tH),3_place quick global route,,,,9080,,
026-top-repair-chains-port-enables-and-the-dispatch (tH),4_1_cts,-271.4,-75358,-55.7,,,
026-top-repair-chains-port-enables-and-the-dispatch (tH2),4_1_cts,-294.8,-78727,-54.4,,,
026-top-repair-chains-port-enables-and-the-dispatch (tK),3_place quick global route,,,,5046,,
026-top-repair-chains-port-enables-and-the-dispatch (tK),4_1_cts,-239.4,-56861,-61.4,,,
026-top-repair-chains-port-enables-and-the-dispatch (tL),3_place quick global route,,,,2201,,
026-top-repair-chains-port-enables-and-the-dispatch (tL),4_1_cts,-407.0,-78130,-82.1,,,
026-top-repair-chains-port-enables-and-the-dispatch (tL2),4_1_cts,-330.5,-66934,-67.0,,,
026-top-repair-chains-port-enables-and-the-dispatch (tM),3_place quick global route,,,,2193,,
026-top-repair-chains-port-enables-and-the-dispatch (tM),4_1_cts,-321.8,-73575,-37.9,,,
026-top-repair-chains-port-enables-and-the-dispatch (tL2),5_1_grt setup repair ended; hold repair stopped,-310.0,-81379,-110.9,6719,,
026-top-repair-chains-port-enables-and-the-dispatch (tM),5_1_grt setup repair ended; hold repair stopped,-283.3,-71463,-129.3,7068,,
026-top-repair-chains-port-enables-and-the-dispatch (tN),4_1_cts,-356.7,-100724,,,,
027-top-choices-off-the-clock-gates (tP),4_1_cts,-263.3,-143980,,,,
027-top-choices-off-the-clock-gates (tR),4_1_cts,-314.0,-72605,-37.6,,,
027-top-choices-off-the-clock-gates (tS),3_place quick global route,,,,27784,,
027-top-choices-off-the-clock-gates (tS),4_1_cts,-158.6,-26078,-40.0,,,
027-top-choices-off-the-clock-gates (tS2),3_place quick global route,,,,11621,,
027-top-choices-off-the-clock-gates (tS2),4_1_cts,-65.4,-4945,-210.4,,,
027-top-choices-off-the-clock-gates (tS3),4_1_cts,-135.1,-19194,-82.2,,,
027-top-choices-off-the-clock-gates (tT),3_place quick global route,,,,28479,,
027-top-choices-off-the-clock-gates (tT),4_1_cts,-94.8,-8877,-45.6,,,
027-top-choices-off-the-clock-gates (tU),3_place quick global route,,,,9970,,
027-top-choices-off-the-clock-gates (tU),4_1_cts,-71.9,-6317,-67.0,,,
027-top-choices-off-the-clock-gates (tU2),3_place quick global route,,,,13907,,
027-top-choices-off-the-clock-gates (tU2),4_1_cts,-120.6,-5655,-61.6,,,
027-top-choices-off-the-clock-gates (tU4),4_1_cts,-79.3,-3894,-66.9,,,
027-top-choices-off-the-clock-gates (tV),3_place quick global route,,,,3428,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tX),3_place quick global route,,,,1746,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tX),4_1_cts and its quick global route,-80.0,-5016,,11658,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tX2),3_place quick global route,,,,29590,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tY),3_place quick global route,,,,2166,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tY),4_1_cts quick global route,,,,9299,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tY2),3_place quick global route,,,,1951,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tY2),4_1_cts quick global route,,,,6965,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tZ),3_place quick global route,,,,1063,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tZ3),3_place quick global route,,,,803,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tZ3),4_1_cts and its quick global route,-83.3,-4043,,5337,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tZ4),3_place quick global route,,,,640,,
028-top-repeaters-off-the-tiles-and-the-owner-banks (tZ4),4_1_cts and its quick global route,-93.5,-9487,,3873,,
029-top-floorplan-check-owner-clocks-and-global-route-timing (tZ4),5_1_grt setup repair end and hold when stopped (design repair left out),-374.4,-24008,-136.4,,,
029-top-floorplan-check-owner-clocks-and-global-route-timing (tA),4_1_cts and its quick global route,-93.5,-9252,,3055,,
029-top-floorplan-check-owner-clocks-and-global-route-timing (tA),4_1_cts on quick global-route parasitics (clock M4 to M7),-638.1,-116339,,3026,,
029-top-floorplan-check-owner-clocks-and-global-route-timing (tA),4_1_cts on quick global-route parasitics (clock M5 to M7),-617.7,-88712,,3719,,
029-top-floorplan-check-owner-clocks-and-global-route-timing (tA),4_1_cts on quick global-route parasitics (clock M6 to M7),-608.4,-68935,,4909,,
029-top-floorplan-check-owner-clocks-and-global-route-timing (tC),4_1_cts balanced on the route; its quick global-route parasitics (clock M4 to M7),-532.2,-91190,,3325,,
030-top-owner-columns-staggered-and-clock-on-the-route (F1),3_place quick global route,,,,1461,,
030-top-owner-columns-staggered-and-clock-on-the-route (F1),4_1_cts placement estimate,-88.3,-6153,,,,
030-top-owner-columns-staggered-and-clock-on-the-route (F1),4_1_cts on quick global-route parasitics (clock M4 to M7),-478.9,-131829,,1240,,
030-top-owner-columns-staggered-and-clock-on-the-route (F2),3_place quick global route,,,,573,,
030-top-owner-columns-staggered-and-clock-on-the-route (F2),4_1_cts placement estimate,-88.6,-5067,,,,
030-top-owner-columns-staggered-and-clock-on-the-route (F2),4_1_cts on quick global-route parasitics (clock M4 to M7),-603.2,-87046,,708,,
030-top-owner-columns-staggered-and-clock-on-the-route (tA),4_1_cts signals routed after the clock-only routes (clock tracks not counted),-493.2,-47410,,2328,,
030-top-owner-columns-staggered-and-clock-on-the-route (F2),5_1_grt setup repair end (design repair left out; hold repair stopped unconverged at -89.5 ps),-327.7,-10702,-89.5,702,,
031-top-global-route-by-resistance-and-port-budgets-on-the-route (refgr),4_1_cts on quick global-route parasitics with the constraints read again,-603.2,-89365,-127.6,708,,
031-top-global-route-by-resistance-and-port-budgets-on-the-route (ra),4_1_cts on quick global-route parasitics routed by layer resistance,-262.7,-53852,-91.8,662,,
031-top-global-route-by-resistance-and-port-budgets-on-the-route (cugr),4_1_cts on quick CUGR route parasitics,-1372.3,-635445,-817.1,192822,,
031-top-global-route-by-resistance-and-port-budgets-on-the-route (G),5_1_grt setup repair end (design repair left out; hold repair stopped unconverged),-74.4,-2589,-64.9,658,,
032-top-balance-on-the-route-and-setup-only-global-route (bor),4_1_cts on quick global-route parasitics before the balance on the route,-262.7,-53493,-92.4,,,
032-top-balance-on-the-route-and-setup-only-global-route (bor),4_1_cts on quick global-route parasitics after the balance on the route,-395.0,-135637,-333.5,,,
032-top-balance-on-the-route-and-setup-only-global-route (H),5_1_grt with setup repair only,-74.4,-2625,-96.4,671,,
032-top-balance-on-the-route-and-setup-only-global-route (H),5_2_route on extracted parasitics (global-route stage with setup repair only),-144.8,-9528,-119.4,,1,
033-register-ring-mend-layout,4_1_cts repair (placement estimate),-49.0,-12555,-60.5,,,
033-register-ring-mend-layout,5_1_grt global route (stage crashed at its setup repair),,,,504,,
034-top-global-route-with-one-reference-read,5_1_grt setup repair (global-route parasitics),-196.9,-9920,-172.3,699,,
035-top-detailed-route-and-constraints-written-without-reference-pins,5_1_grt fresh route of run 034's database (global-route parasitics),-221.7,-14327,-176.2,491,,
035-top-detailed-route-and-constraints-written-without-reference-pins,5_2_route detailed route stopped after iteration 12,,,,,1946,
036-top-macros-in-the-east-fence,4_1_cts repair (placement estimate),-63.5,-11785,-54.6,,,
036-top-macros-in-the-east-fence,5_1_grt setup repair (global-route parasitics),-121.4,-7531,-137.2,456,,
037-top-detailed-route-on-run-036,5_2_route detailed route converged,,,,,1,
037-top-detailed-route-on-run-036,6_report final report (extracted),-158.1,-17044,-169.0,,1,
037-top-detailed-route-on-run-036,signoff partial (slack func SS),-158.1,,-169.0,,,

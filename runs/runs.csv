run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
tile-place-1,wsf_tile,place,-69.9,-1894,,,,7006,uncommitted (RTL before c097c17)
tile-place-2,wsf_tile,place,-45.9,-310.2,,,,7006,c097c17
tile-place-3,wsf_tile,place,-10.8,-10.8,,,,7006,fc2977e
fabric-place-1,wsf_fabric,place,-1158.1,-817408,19.5,,,1894,fc2977e
fabric-place-2,wsf_fabric,place,45.3,0,19.5,,,1894,fc2977e
fabric-cts-1,wsf_fabric,cts,-49.0,-49.0,10.0,,,1986,fc2977e
fabric-cts-2,wsf_fabric,cts,6.7,0,10.0,,,1986,fc2977e
tile-pdn-1,wsf_tile,pdn,,,,,,7006,f89b068
tile-place-4,wsf_tile,place,16.7,0,,,,7006,f89b068
tile-cts-1,wsf_tile,cts,4.6,0,3.9,,,7006,f89b068
tile-cts-2,wsf_tile,cts,12.9,0,2.6,,,7006,f89b068
tile-groute-1,wsf_tile,groute,,,,5480,,7006,f89b068
tile-cts-3,wsf_tile,cts,-16.7,-140.8,2.3,,,7006,f89b068
tile-place-5,wsf_tile,place,24.3,0,,,,7006,f89b068
tile-cts-4,wsf_tile,cts,30.0,0,1.7,,,7006,f89b068
tile-groute-2,wsf_tile,groute,0.3,0,1.6,0,,7006,f89b068
fabric-route-1,wsf_fabric,route,7.6,0,10.5,0,pin access,2102,b686755
fabric-route-2,wsf_fabric,route,301.4,0,-4.4,0,1 (25 on a fresh pass),2102,b686755
fabric-route-3,wsf_fabric,route,,,,0,25,2102,b686755
tile-groute-3,wsf_tile,groute,3.5,0,1.4,0,,7006,b60c36c
tile-route-1,wsf_tile,route,,,,0,0,7006,b60c36c
tile-final-1,wsf_tile,final,-2.6,-2.6,-2.9,0,0,7006,b60c36c
tile-place-6,wsf_tile,place,26.6,0,,,,7006,ca852b4
tile-cts-5,wsf_tile,cts,14.4,0,15.9,,,7006,ca852b4
tile-groute-4,wsf_tile,groute,11.2,0,18.0,0,,7006,ca852b4
tile-route-2,wsf_tile,route,2.9,0,10.5,0,0,7006,ca852b4
tile-eco-1,wsf_tile,eco,,,,0,crash (DRT after extraction),7006,uncommitted (after ca852b4)
tile-eco-2,wsf_tile,eco,25.6,0,10.5,0,2 opens,7006,uncommitted (after ca852b4)
tile-eco-3,wsf_tile,eco,25.1,0,10.4,0,0,7006,uncommitted (after ca852b4)
fabric-route-4,wsf_fabric,route,-148.9,-1983.9,-39.0,0,0,74839,uncommitted (after 101207f)
fabric-eco-1,wsf_fabric,eco,-988.4,-40401.1,-11.4,0,1,74839,uncommitted (after 101207f)
fabric-final-1,wsf_fabric,final,-148.9,-1983.9,-39.0,0,0,74839,uncommitted (after 101207f)
fabric-eco-2,wsf_fabric,eco,-129.3,-1205.7,12.7,,96 (stopped in route; timing before routing),,uncommitted (after 94fe8c5)
fabric-place-3,wsf_fabric,place,-2.8,-5.3,19.3,,,74839,e596f6b
fabric-cts-3,wsf_fabric,cts,11.0,0,17.2,,,74839,e596f6b
fabric-groute-1,wsf_fabric,groute,3.0,0,19.9,0,,74839,e596f6b
fabric-route-5,wsf_fabric,route,-49.8,-759.7,-2.1,0,2,74839,e596f6b
fabric-eco-3,wsf_fabric,eco,11.9,0,11.2,,2,74839,8da9bca
fabric-final-2,wsf_fabric,final,13.4,0,9.9,0,3,74839,8da9bca (clean checkout)
fabric-place-4,wsf_fabric,place,-6.1,-18.6,19.3,,,74839,f1c69e7 (clean clone; views of a4014a6)
fabric-cts-4,wsf_fabric,cts,10.4,0,20.0,,,74839,f1c69e7 (clean clone; views of a4014a6)
fabric-route-6,wsf_fabric,route,,,,0,23 (60 ps views; 40 iterations),74839,f1c69e7
fabric-groute-2,wsf_fabric,groute,0.8,0,19.7,0,,74839,f1c69e7 (clean clone; views of a4014a6)
fabric-route-7,wsf_fabric,route,,,,0,1,74839,f1c69e7 (clean clone; views of a4014a6)
fabric-final-3,wsf_fabric,final,17.4,0,11.0,0,1,74839,f1c69e7 (clean clone; views of a4014a6)
fabric-route-8,wsf_fabric,route,,,,0,stopped in pin access (DRT-0073 on 8 pins),74839,1c20aae
fabric-place-5,wsf_fabric,place,4.9,0,29.1,,,74839,b3bb3d9
fabric-cts-5,wsf_fabric,cts,39.0,0,20.0,,,74839,b3bb3d9
fabric-groute-3,wsf_fabric,groute,31.7,0,19.7,0,,74839,b3bb3d9
fabric-route-9,wsf_fabric,route,,,,0,0 (13 iterations),74839,b3bb3d9
fabric-final-4,wsf_fabric,final,8.2,0,7.1,0,0,74839,b3bb3d9
fabric-groute-4,wsf_fabric,groute,31.0,0,19.7,0,,74839,86a89cd
fabric-route-16,wsf_fabric,route,,,,0,0 (13 iterations),74839,86a89cd
fabric-final-5,wsf_fabric,final,8.0,0,7.1,0,0,74839,86a89cd
tile-final-4,wsf_tile,final,21.1,0,12.7,0,0 (8 iterations),7006,93aa07a (two clean clones; identical tiles)
tile-final-5,wsf_tile,final,5.1,0,14.9,0,0 (8 iterations; 1 slew pin),7006,08b102d
tile-final-6,wsf_tile,final,12.4,0,15.6,0,0 (10 iterations),7006,5c1dc87
fabric-groute-5,wsf_fabric,groute,-10.7,,10.7,0,,74839,bcecace on the tile of 08b102d
fabric-route-11,wsf_fabric,route,,,,0,0 (8 iterations),74839,bcecace on the tile of 08b102d
fabric-eco-1,wsf_fabric,eco,3.9,0,13.8,0,30 overlaps at the final stage,74839,bcecace on the tile of 08b102d
fabric-eco-2,wsf_fabric,eco,,,,0,138 (whole-die route after a retry),74839,b1bb6df on the tile of 08b102d
fabric-eco-3,wsf_fabric,eco,-26.3,-26.3,13.4,0,not routed (Vt swaps only; balance to the mean),74839,c2c2dc6 on record 13's routed fabric
fabric-eco-4,wsf_fabric,eco,3.2,0,1.5,0,not routed (Vt swaps only; timing-driven clock),74839,db4d6e6 on record 13's routed fabric
fabric-eco-5,wsf_fabric,eco,,,,0,0 (8 iterations from the guides; 148 hold buffers),74839,db4d6e6 on record 13's routed fabric
tile-eco-7,wsf_tile,eco,-3.6,-3.6,14.4,0,stopped (DRT-1231 on an untouched pin),7006,d042134
tile-final-7,wsf_tile,final,15.5,0,14.6,0,0 (8 iterations from the guides),7006,4ceea19 (sign-off failed slew by 0.3 ps at FF)
tile-final-8,wsf_tile,final,12.9,0,14.8,0,0 (9 iterations from the guides),7006,05b2679 (SIGNOFF PASS)
fabric-groute-6,wsf_fabric,groute,4.2,0,18.0,0,,74839,05b2679 on the tile of 05b2679 (1071 hold buffers)
fabric-route-12,wsf_fabric,route,,,,0,5 (40 iterations; u_tile1's ring_out pins),74839,a4fd4be on the tile of 05b2679
tile-place-9,wsf_tile,place,25.0,0,15.8,,,7006,2abb530 (edge band; buffers 1 um inside)
tile-route-9,wsf_tile,route,-10.1,-15.7,14.8,0,0 (8 iterations),7006,2abb530
tile-final-9,wsf_tile,final,4.1,0,15.5,0,0 (ECO: 15 cells; 8 iterations from the guides),7006,2abb530 (SIGNOFF PASS)
fabric-groute-7,wsf_fabric,groute,-1.8,,19.6,0,,74839,2abb530 on the tile of 2abb530 (1052 hold buffers)
fabric-route-13,wsf_fabric,route,,,,0,stopped at iteration 14 (624; 1867 at the 3rd),74839,2abb530 on the tile of 2abb530
fabric-groute-8,wsf_fabric,groute,3.9,,15.3,0,,74839,514480d on the tile of 514480d (843 hold buffers)
fabric-route-14,wsf_fabric,route,,,,0,stopped at iteration 3 (21557 6680 5576),74839,514480d on the tile of 514480d
fabric-groute-9,wsf_fabric,groute,-3.7,,10.6,0,,74839,514480d tile; tree and route of 0bb233a (HB delay cells; 230+815 hold cells)
fabric-route-15,wsf_fabric,route,,,,0,0 (8 iterations),74839,514480d tile; tree and route of 0bb233a
fabric-eco-6,wsf_fabric,eco,19.3,,6.8,0,1 (M6 at u_tile5 edge; 34 iterations from the guides),74839,514480d tile; 0bb233a (Vt swaps; 106 hold cells)
fabric-eco-7,wsf_fabric,eco,19.3,0,4.9,0,0 (Vt swaps only; no cell added; routed wires kept),74839,514480d tile; tree and route of 0bb233a; ECO of 2f35e47
fabric-final-7,wsf_fabric,final,19.3,0,8.8,0,0,74839,514480d tile; tree and route of 0bb233a; ECO of 2f35e47 (SIGNOFF PASS)
fabric-groute-10,wsf_fabric,groute,-3.3,-6.3,18.5,0,,74839,514480d tile; flow of ef632ad with clock_move.tcl sourced in the tree stage (trial; 1064+56 hold cells)
fabric-route-17,wsf_fabric,route,,,,0,0 (clean at the 7th iteration; 271701 um of wire),74839,514480d tile; flow of ef632ad with clock_move.tcl sourced in the tree stage (trial at 8 threads)
tile-final-10,wsf_tile,final,11.6,0,14.5,0,0,7006,ef632ad (release 1.0: clean clone; one make signoff; SIGNOFF PASS; same layout as the clean clone of 514480d)
fabric-final-8,wsf_fabric,final,19.3,0,8.8,0,0 (8 iterations),74839,ef632ad (release 1.0: clean clone; one make signoff; SIGNOFF PASS; same logs as fabric-final-7)
fabric-final-9,wsf_fabric,final,17.2,0,1.5,0,0,74839,514480d tile; flow of ef632ad with clock_move.tcl sourced in the tree stage (trial; sign-off passes all but the record comparison; project checks not run)
fabric-groute-11,wsf_fabric,groute,0.2,0.0,18.3,0,,74839,e0dce18 on the tile of release 1.0 (planned clock run 1; 458+32 hold cells; taps of junction 1 trimmed on a feed without its wire; 4 threads)
fabric-cts-6,wsf_fabric,cts,,,,,,74839,2e181fb on the tile of release 1.0 (planned clock run 2; stopped in the trims; central cluster 13.9 ps late at SS before any trim)
fabric-groute-12,wsf_fabric,groute,4.7,0.0,19.3,0,,74839,e7e4bd6 on the tile of release 1.0 (planned clock run 3; 686+26 hold cells; port-register skew 6.1 ps at FF at global route; 4 threads)
fabric-route-18,wsf_fabric,route,,,,0,0 (clean at the 7th iteration; 262224 um of wire),74839,e7e4bd6 on the tile of release 1.0 (planned clock run 3 of record 17; 4 threads)
fabric-eco-8,wsf_fabric,eco,12.8,0,13.5,0,0 (15 Vt swaps; no cell added; routed wires kept),74839,e7e4bd6 on the tile of release 1.0 (planned clock run 3 of record 17; 4 threads)
tile-place-10,wsf_tile,place,24.9,0,15.8,,,7006,0e3d27f (spare cells: 16 clusters of 13 cells; same figures as release 1.0)
tile-groute-5,wsf_tile,groute,10.0,0,18.0,0,,7006,0e3d27f (spare cells)
tile-final-11,wsf_tile,final,3.0,0,14.7,0,0 (8 iterations; ECO 6 cells and 8 iterations),7006,fd52afe (spare cells without supplies: sign-off grid failed and ir could not run)
tile-route-10,wsf_tile,route,-14.6,-34.7,11.0,0,0 (8 iterations),7006,0e3d27f (spare cells; extracted before the ECO)
tile-final-12,wsf_tile,final,3.0,0,14.7,0,0 (ECO 6 cells; 8 iterations from the guides),7006,0e3d27f (spare cells; sign-off timing and layout groups pass)
fabric-place-6,wsf_fabric,place,-6.5,-6.5,29.2,,,74839,0e3d27f on the tile of 0e3d27f (spare cells: 47 clusters; 4 threads)
fabric-cts-7,wsf_fabric,cts,-12.0,-12.0,5.0,,,74839,0e3d27f on the tile of 0e3d27f (spare cells; 1760 hold cells)
fabric-groute-13,wsf_fabric,groute,-5.3,-16.8,20.0,0,,74839,0e3d27f on the tile of 0e3d27f (spare cells; 1760+76 hold cells)
tile-place-11,wsf_tile,place,24.9,0,15.8,,,7006,f7b24db (spare cells: 16 clusters of 18 cells; 2 threads)
fabric-place-7,wsf_fabric,place,4.1,0.0,29.2,,,74839,eaa8a28 on the views of the 0e3d27f tile (planned clock with spares: 49 clusters with two at the distributor; 4 threads)
fabric-cts-8,wsf_fabric,cts,9.5,0.0,12.3,,,74839,eaa8a28 less the spares' disconnect during the tree builder (run 1 of fabric record 20; 1407 hold cells)
fabric-groute-14,wsf_fabric,groute,16.5,0.0,11.5,0,,74839,eaa8a28 less the spares' disconnect during the tree builder (run 1 of fabric record 20; 1407+55 hold cells)
fabric-cts-9,wsf_fabric,cts,9.5,0.0,12.4,,,74839,0c65d6c from fabric-place-7 (run 2 of fabric record 20; 1406 hold cells)
fabric-groute-15,wsf_fabric,groute,16.5,0.0,13.9,0,,74839,0c65d6c from fabric-place-7 (run 2 of fabric record 20; 1406+36 hold cells; port-register skew 3.9 ps at FF)
tile-metal-eco-1,wsf_tile,metal eco,10.2,0,15.6,,0,7006,79625a1 (STEAL_ENABLE on spares of the tile of 395b1d1, the same layout as release 1.1's tile; 5 route rounds; SIGNOFF PASS)
fabric-metal-eco-1,wsf_fabric,metal eco route (not converged),,,,,5 router markers after 4 rounds,74839,79625a1 (IDLE_HOLD on spares of the first release 1.1 candidate fabric, 1e05163; stopped; no sign-off)
tile-groute-6,wsf_tile,groute,10.2,0,17.9,0,,7006,1e05163 (release 1.1 first make signoff; 18-cell spare clusters; 8 threads)
tile-final-13,wsf_tile,final,10.4,0,15.6,0,0,7006,1e05163 (release 1.1; SIGNOFF PASS; same layout as the tile of 395b1d1)
fabric-groute-16,wsf_fabric,groute,10.1,0,14.1,0,,74839,1e05163 (first release 1.1 candidate; 36 hold cells at global route)
fabric-final-10,wsf_fabric,final,6.6,0,6.1,0,0 (8 iterations),74839,1e05163 (first release 1.1 candidate; sign-off FAIL on port skew 78.2 ps at spare_sdfh_4; fabric record 21)
fabric-cts-10,wsf_fabric,cts,,,,,,74839,b87945e (release 1.1; 518 hold cells; top flops +11.1 ps SS and +0.1 ps FF against the tiles' registers)
fabric-groute-17,wsf_fabric,groute,-4.9,-28.2,19.4,0,,74839,b87945e (release 1.1; 39 hold cells)
fabric-route-19,wsf_fabric,route,,,,0,0 (6 iterations),74839,b87945e (release 1.1)
fabric-eco-9,wsf_fabric,eco,9.7,0,8.6,0,0 (45 Vt swaps and four clock buffer steps; no cell added),74839,b87945e (release 1.1)
fabric-final-11,wsf_fabric,final,4.3,0,12.5,0,0,74839,5b59122 (release 1.1; SIGNOFF PASS; the final stage of b87945e again with dont_touch on the spares)
tile-final-14,wsf_tile,final,10.4,0,15.6,0,0,7006,670a371 (release 1.1 clean-checkout make signoff; SIGNOFF PASS; DEF and netlist as at 5b59122)
fabric-final-12,wsf_fabric,final,4.3,0,12.5,0,0,74839,670a371 (release 1.1 clean-checkout make signoff; SIGNOFF PASS; DEF and netlist as at 5b59122)
tile-metal-eco-2,wsf_tile,metal eco,9.5,0,15.6,,0,7006,e633c4f (STEAL_ENABLE on release 1.1's tile with the wiring charge; 4 route rounds; SIGNOFF PASS; tile record 19)
fabric-metal-eco-2,wsf_fabric,metal eco route (not converged),,,,,1 to 7 router markers or 29 to 39 check markers a round over 10 rounds in two runs,74839,2f77291 (IDLE_HOLD on release 1.1's fabric with the wiring charge and branch routes; stopped; no sign-off; fabric record 23)
tile-metal-eco-3,wsf_tile,metal eco,9.5,0,15.6,,9 cut shorts and 1 corner spacing at anchor pins (sign-off routing and drc FAIL),7006,2f77291 (STEAL_ENABLE on release 1.1's tile with branch routes; 5 route rounds; SIGNOFF FAIL; tile record 19)
tile-metal-eco-4,wsf_tile,metal eco,9.5,0,15.6,,0,7006,cf9f40f (STEAL_ENABLE on release 1.1's tile with branch routes, repeated statements left out and branch nets at markers routed whole; 5 route rounds; SIGNOFF PASS; tile record 20)
tile-metal-eco-5,wsf_tile,metal eco,9.5,0,15.6,,0,7006,0d8ae00 (STEAL_ENABLE on release 1.1's tile with branch routes on up to three anchors each; 4 route rounds; SIGNOFF PASS; tile record 20)
fabric-metal-eco-3,wsf_fabric,metal eco route (not converged),,,,,1 to 6 router markers or 10 to 41 check markers a round over 17 rounds in four runs,74839,cf9f40f to 0d8ae00 (IDLE_HOLD on release 1.1's fabric with margin blockages and branch anchors; stopped; no sign-off; fabric record 24)
tile-groute-7,wsf_tile,groute,12.5,0,17.9,,,7006,8002535 (release 1.2 clean-checkout make signoff; push merge change; 8 threads; log as the development run's, paths aside)
tile-final-15,wsf_tile,final,14.5,0,12.6,0,0,7006,5ce2391 (release 1.2 clean-checkout make signoff; SIGNOFF PASS; shift times scan_en to every SE pin; DEF and netlist as the development run's)
fabric-final-13,wsf_fabric,final,4.0,0,9.8,0,0,74839,5ce2391 (release 1.2 clean-checkout make signoff; SIGNOFF PASS; the development run's sign-off had failed only on the reset crossing in shift; DEF and netlist as the development run's)

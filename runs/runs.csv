run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,latency_spread_ps,router_rounds,record
synth-1,1660c73,synthesis,,,,,,,,,,synth-1.rst
place-1,1660c73,detailed placement,-390.2,-225011.7,3.6,not run,not run,14025,58.4,,,place-1.rst
place-2,d447fa6 without the reset change,placement repair,-12.2,-240.0,11.1,not run,not run,14057,58.2,,,place-2.rst
place-3,d447fa6,placement repair,-5.1,-47.4,8.5,not run,not run,14033,58.1,,,place-3.rst
place-4,9873e75,placement repair,-5.1,-34.6,13.9,not run,not run,14150,58.2,,,place-4.rst
cts-1,9873e75 with the clock-tree stage of the next commit,clock tree and repair,-338.7,-30774.9,-68.0,not run,not run,,,,,cts-1.rst
route-trial,d447fa6 without the reset change,global route,-65.6,,,0,not run,,,,,route-trial.rst
cts-2,9873e75 with the clock-tree stage of the next commit,clock tree and repair,-37.9,-1736.8,-50.4,not run,not run,,65,,,cts-2.rst
cts-3,9873e75 with the clock-tree stage of the next commit,clock tree and repair,-31.6,-186.8,-2.0,not run,not run,25984,64,,,cts-3.rst
route-1,3306ae1 to 8328a26,global route (detailed route stopped),-201.1,-98827.6,-109.8,77,85668 after the first round,,,,,route-1.rst
route-2,586d9f8,detailed route and final (signoff-1),-266.8,-173531.8,-129.7,77,1793 after 16 rounds,25984,64,,16,route-2.rst
cts-4,eb376d4,clock tree and global route,-181.4,-73094.9,-79.7,69,not run,25815,64,,,cts-4.rst
cts-5,eb376d4 with clock wires at 28 ohm/um,clock tree and repair (stopped),-50.2,-1033.3,-30.0,not run,not run,,,,,cts-4.rst
route-3,eb376d4 from a clean checkout,make signoff to GDS and sign-off (signoff-2),-263.8,-125377.8,-78.6,66,40 after 16 rounds,25815,64,,16,route-3.rst
cts-6a,b15b85d with a buffer stage under each group,clock tree (stopped in setup repair),,,,not run,not run,,,,,cts-6.rst
cts-6,70db624,clock tree and global route,-178.2,-62351.6,-103.9,0,not run,26052,64,,,cts-6.rst
cts-7,70db624 with every gated tree net split,clock tree and repair,-52.1,-741.3,-31.2,not run,not run,26019,64,,,cts-6.rst
route-4,70db624,detailed route and final (signoff-3),-230.5,-110341.4,-92.5,0,1202 after 16 rounds,26052,64,,16,route-4.rst
place-5,398cf82,placement repair,-64.1,-20798.7,0.2,not run,not run,23641,58,,,route-5.rst
place-5b,398cf82 with the region widths of route-4,placement repair,-8.3,-8.3,0.3,not run,not run,,,,,route-5.rst
cts-8,398cf82 with three buffer sizes,clock tree and setup repair (stopped in hold repair),-97.0,-29758.5,,not run,not run,,,,,route-5.rst
cts-8b,bccad69,clock tree and repair,-128.8,-41771.8,3.1,not run,not run,,,60.5,,route-5.rst
route-5,bccad69,detailed route and final stage (without the ECO),-386.1,-176994.6,-59.8,82,19 after 16 rounds,26387,65,156.1,16,route-5.rst
place-6d,a5e626f with a placement density of 0.70,placement repair,0.1,0.0,,not run,not run,,,,,route-6.rst
place-6h,a5e626f with H4 station regions,placement repair,0.1,0.0,,not run,not run,,,,,route-6.rst
cts-9h,a5e626f with H4 station regions,clock tree and repair,-76.0,-17423.4,-3.3,not run,not run,,,,,route-6.rst
grt-6h,a5e626f with H4 station regions,global route,-214.0,-102058.6,-96.2,0,not run,,,,,route-6.rst
cts-9,a5e626f,clock tree and repair,-94.9,-28638.1,3.5,not run,not run,,,45.9,,route-6.rst
grt-6,a5e626f,global route,-223.5,-130538.4,-65.5,0,not run,,,,,route-6.rst
route-6,a5e626f on the placement of place-5b,detailed route and final stage (ECO killed in its routing),-273.0,-200001.9,-59.9,0,28 after 16 rounds,26132,65,76.4,16,route-6.rst
eco-6,a5e626f,ECO repairs on the routed database (routing killed),-125.1,-19886.2,5.0,26,not run,,,,,route-6.rst
eco-7v,ad3b672 with the threshold-swap ECO of the next commit,ECO threshold swap on the routed database of route-6,-228.0,-69664.8,-59.9,not run,not run,,,,,route-7.rst
place-7a,ad3b672 with queue regions for ports 0 and 3,global placement (diverged),,,,not run,not run,,,,,route-7.rst
place-7b,ad3b672 with queue regions and a placer step of 1.0,global placement (stopped),,,,not run,not run,,,,,route-7.rst
place-7c,ad3b672 with timing weights up to 4 on 20% of the nets,global placement (stopped),,,,not run,not run,,,,,route-7.rst
place-7d,ad3b672 with H4 and queue regions clear of the macros,legalization (failed on 778 cells),,,,not run,not run,,,,,route-7.rst
grt-7i,ad3b672 with a repair on the global route,hold repair on the global route (stopped),,,-6.3,not run,not run,,,,,route-7.rst
cts-10,0d0b4c0,clock tree and repair,-33.4,-3436.0,9.5,not run,not run,,,83.1,,route-7.rst
grt-7,0d0b4c0,global route (detailed route cut off by the machine's shutdown),-303.0,-85926.0,-106.2,,not run,,,,,route-7.rst
grt-8,0d0b4c0,global route of the route-7 tree again with both estimates dumped,-303.0,-85926.4,-106.2,11,not run,,,84.0,,route-8.rst
grt-8r,0d0b4c0 with resistance-aware layer assignment,global route,-221.4,-62719.0,-61.7,1,not run,,,,,route-8.rst
grt-8c,0d0b4c0 with resistance-aware layers and 10% critical nets,global route,-221.4,-62719.0,-61.7,1,not run,,,,,route-8.rst
route-8,3e9b9bb,detailed route (routed parasitics before the ECO),-382.7,-142231.8,-14.5,1,345 after 16 rounds,,,83.5,16,route-8.rst
eco-8,3e9b9bb,ECO threshold swap and final stage (signoff-6),-247.7,-56138.9,-14.5,1,345 after 16 rounds,26083,64,83.5,16,route-8.rst
eco-9,50fff89 on the routed database of route-8,ECO threshold swap with extraction in its own session and final stage (signoff-7),-247.7,-56138.9,-14.5,1,313 in the sign-off routing check,26083,64,83.5,16,route-8.rst
eco-10,50fff89 with an ECO of new cells (trial),ECO repairs and global route (setup estimated on the changed nets),-48.6,-1196.7,5.0,,,,,,,route-8.rst
eco-10r,50fff89 with an ECO of new cells (trial),detailed route of the changed nets and final stage,-997.8,-225235.1,-0.8,,1977 after 15 rounds,,,,15,route-8.rst
place-9a,80eecc0 with a placement blockage over the north mouth of the first rights pair,global placement (diverged),,,,not run,not run,,,,,place-9.rst
place-9b,80eecc0 with a larger placement blockage there,global placement (GPL-0305),,,,not run,not run,,,,,place-9.rst
cts-11a,80eecc0 with a keep-out of fixed decaps of 34 x 12.7 um at the mouth,clock tree and repair,-38.9,-4988.7,-5.6,not run,not run,,,,,place-9.rst
cts-11b,80eecc0 with a keep-out of fixed decaps of 47 x 15.7 um at the mouth,clock tree and repair,-73.1,-12169.4,-14.9,not run,not run,,,,,place-9.rst
cts-11c,80eecc0 with the outer ports' rights tables in the second pair,clock tree and repair,-48.7,-4654.3,2.6,not run,not run,,,,,place-9.rst
grt-11c,80eecc0 with the outer ports' rights tables in the second pair,global route and hold repair,-251.6,-86524.1,0.2,35,not run,,,,,place-9.rst
route-9t,80eecc0 with the outer ports' rights tables in the second pair,detailed route (stopped after its fifth round),,,,35,8554 after 5 rounds,,,,5,place-9.rst
place-10a,4e7df1f with one site of cell padding in global and detailed placement,placement repair (stopped at its start),-250.1,-161774.7,,not run,not run,,,,,place-10.rst
grt-12a,4e7df1f on route-8's tree with layer adjustments of 0.5 0.4 0.2 0.1 0.1 0.1 on M2 to M7,global route (overflow; stopped),,,,overflow after 10 rounds,not run,,,,,place-10.rst
grt-12b,4e7df1f on route-8's tree with layer adjustments of 0.6 0.5 0.3 0.15 0.15 0.15 on M2 to M7,global route (overflow; stopped),,,,overflow after 10 rounds,not run,,,,,place-10.rst
place-10b,4e7df1f with the C3 stations of ports 0 and 1 at x = 0.62,clock tree and repair,-77.5,-8202.2,-0.4,not run,not run,,,,,place-10.rst
place-10c,4e7df1f with the H4 regions of ports 0 and 1 at y = 0.620 and 0.480,global placement (stopped),,,,not run,not run,,,,,place-10.rst
place-10d,0efbf32 with the macro array 4.32 um further south,clock tree and repair,-69.3,-17809.4,3.0,not run,not run,,,,,place-10.rst
route-10,9c43d8f (repeaters every 40 um),clock tree and repair (stopped in global route),-68.8,-17077.6,-1.9,not run,not run,,,,,route-10.rst
place-10e,761042b (port 0's rights table upside down),clock tree and repair,-15.6,-654.4,-1.3,not run,not run,,,,,place-10.rst
grt-13e,761042b (port 0's rights table upside down),global route and hold repair,-40.5,-4883.8,5.0,0,not run,26035,64,,,place-10.rst
route-11,28baa85 (clean clone),detailed route (stopped in its third round),-221.4,-64015.5,2.4,1,23819 after 2 rounds,,,,2,route-10.rst
route-12t,761042b (port 0's rights table upside down),detailed route (stopped in its third round),,,,0,17206 after 2 rounds,,,,2,place-10.rst
cts-13,67a1a50 (clean clone; configured port and HOST_ID at departure),clock tree and repair,-57.2,-2168.2,-8.8,not run,not run,26173,65,,,route-13.rst
grt-13,67a1a50 (clean clone),global route and hold repair,-55.5,-4937.4,3.9,0,not run,26200,65,,,route-13.rst
route-13,67a1a50 (clean clone),detailed route (routed parasitics before the ECO),-127.8,-32001.5,-8.0,0,4 after 16 rounds,26200,65,,16,route-13.rst
eco-13,67a1a50 (clean clone),ECO threshold swap and final stage (signoff-8),-57.2,-2332.1,-8.0,0,4 in the sign-off routing check,16572,64.7,,16,route-13.rst
route-14,55820bd (clean clone; route-13's flow inputs),detailed route and final stage without the repair (signoff-10: drc; routing; lvs),,,,0,4 after 16 rounds (the same as route-13),,,,16,route-14.rst
repair-14,2ba4f64 (trial route repair on route-14's ECO database),three repair rounds and final stage (signoff-9),-57.2,-2324,-8.0,0,2 by the repair's router; 9 in the sign-off routing check,,,,,route-14.rst
trim-14,b0f8130 (on route-14's ECO database),supply stack trim and final stage (signoff-11),-57.2,-2332.1,-8.0,0,2 in the sign-off routing check; metal spacing deck 0 markers,16572,64.7,,16,trim-14.rst

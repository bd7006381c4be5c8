run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
eom_lane-synth-n24,eom_lane,synthesis,0,,,,,4267.6,eom_lane-synth-nbins.rst
eom_lane-synth-n28,eom_lane,synthesis,1,,,,,4769.4,eom_lane-synth-nbins.rst
eom_lane-synth-n32,eom_lane,synthesis,0,,,,,5440.7,eom_lane-synth-nbins.rst
eom_lane-synth-n40,eom_lane,synthesis,1,,,,,6515.0,eom_lane-synth-nbins.rst
eom_lane-place-1,eom_lane,placement,30.7,0.0,-6.4,,,7789.2,eom_lane-place-sizing.rst
eom_lane-place-2,eom_lane,placement,24.4,0.0,-6.4,,,8658.9,eom_lane-place-sizing.rst
eom_lane-place-3,eom_lane,placement,33.4,0.0,-6.4,,,8684.1,eom_lane-place-sizing.rst
eom_lane-place-4,eom_lane,placement,38.5,0.0,-6.4,,,7595.5,eom_lane-place-sizing.rst
eom_lane-place-5,eom_lane,placement,30.9,0.0,-6.4,,,6222.3,eom_lane-place-sizing.rst
eom_lane-early-1,eom_lane,early sign-off (placed DEF),,,,,,,eom_lane-early.rst
eom_lane-early-2,eom_lane,early sign-off (placed DEF),,,,,,,eom_lane-early.rst
eom_lane-early-3,eom_lane,early sign-off (placed DEF),,,,,,,eom_lane-early.rst
elara_eom-place-2,elara_eom,placement,-329.6,-10711.2,-5.6,,,126533.3,elara_eom_placed.rst
eom_lane-place-6,eom_lane,placement,41.2,0.0,-6.4,,,6258.4,eom_lane-place-guides.rst
eom_lane-place-7,eom_lane,placement,38.6,0.0,-6.4,,,6446.5,eom_lane-place-guides.rst
eom_lane-place-8,eom_lane,placement,34.9,0.0,-6.4,,,6252.4,eom_lane-place-guides.rst
elara_eom-place-3,elara_eom,placement,-39.3,-151.9,-5.6,,,121518.6,elara_eom_placed.rst
elara_eom-function-1,elara_eom,function checks,,,,,,,elara_eom-function.rst
elara_eom-function-2,elara_eom,function checks,,,,,,,elara_eom-function.rst
eom_lane-clock-1,eom_lane,clock tree,0.4,0.0,-215.6,,,6427.7,eom_lane-clock-tree.rst
eom_lane-clock-2,eom_lane,clock tree,26.6,0.0,10.2,,,6416.2,eom_lane-clock-tree.rst
eom_lane-route-1,eom_lane,routing,19.2,0.0,17.5,1,0,6470.0,eom_lane-route.rst
eom_lane-signoff-1,eom_lane,sign-off (eom_lane-route-1),25.4,0.0,16.9,,0,6426.0,eom_lane-signoff.rst
eom_lane-clock-3,eom_lane,clock tree,22.9,0.0,12.2,,,6422.7,eom_lane-clock-tree.rst
eom_lane-route-2,eom_lane,routing,32.1,0.0,6.2,5,0,6460.6,eom_lane-route.rst
eom_lane-eco-1,eom_lane,ECO,31.4,0.0,15.7,,0,6499.5,eom_lane-route.rst
eom_lane-signoff-2,eom_lane,sign-off slack (eom_lane-eco-1),35.7,0.0,14.7,,,,eom_lane-signoff.rst
eom_lane-signoff-3,eom_lane,sign-off (eom_lane-eco-1),35.7,0.0,14.7,,0,6455.5,eom_lane-signoff.rst
eom_lane-clock-4,eom_lane,clock tree,18.4,0.0,12.2,,,6423.4,eom_lane-clock-tree.rst
eom_lane-route-3,eom_lane,routing,30.9,0.0,14.0,0,0,6480.1,eom_lane-route.rst
eom_lane-eco-2,eom_lane,ECO,30.9,0.0,14.5,,0,6519.0,eom_lane-route.rst
eom_lane-signoff-4,eom_lane,sign-off slack and gates (eom_lane-eco-2),34.4,0.0,12.5,,,,eom_lane-signoff.rst
elara_eom-clock-1,elara_eom,clock trees (placed lane views),2.1,0.0,10.5,,,121721.8,elara_eom_routed.rst
elara_eom-route-1,elara_eom,global route repaired (placed lane views),-83.2,-1591.0,10.2,0,91,123757.0,elara_eom_routed.rst
elara_eom-route-2,elara_eom,global route repaired (placed lane views),-4.5,-6.9,-9.9,0,0,124104.5,elara_eom_routed.rst
elara_eom-clock-2,elara_eom,clock trees,2.1,0.0,11.3,,,121882.6,elara_eom_routed.rst
elara_eom-route-3,elara_eom,routed (extracted),-41.1,-96.3,-31.4,0,0,123875.7,elara_eom_routed.rst
elara_eom-eco-1,elara_eom,ECO (extracted),-41.3,-96.5,10.0,,0,,elara_eom_routed.rst
elara_eom-signoff-1,elara_eom,sign-off on elara_eom-eco-1,-68.7,-81.9,-6.1,,,,elara_eom_routed.rst
elara_eom-eco-2,elara_eom,ECO with balance (extracted),0.5,0.0,14.9,,0,,elara_eom_routed.rst
eom_lane-signoff-5,eom_lane,sign-off (eom_lane-eco-2),34.4,0.0,12.5,,0,6475.0,eom_lane-signoff.rst
eom_lane-signoff-6,eom_lane,sign-off constraints (eom_lane-eco-2),,,,,,,eom_lane-signoff.rst
eom_lane-signoff-7,eom_lane,sign-off (eom_lane-eco-2),34.4,0.0,12.5,,0,6475.0,eom_lane-signoff.rst
eom_lane-signoff-8,eom_lane,whole sign-off with record (eom_lane-eco-2),34.4,0.0,12.5,,0,6475.0,eom_lane-signoff-whole.rst
elara_eom-clock-3,elara_eom,clock trees,0.2,0.0,16.3,,,121997.3,elara_eom_routed.rst
elara_eom-route-4,elara_eom,routed (extracted),-38.4,-2179.0,-11.4,0,0,124379.9,elara_eom_routed.rst
elara_eom-eco-3,elara_eom,final after ECO (extracted),23.2,0.0,25.0,,0,124462.0,elara_eom_routed.rst
elara_eom-signoff-2,elara_eom,sign-off on elara_eom-eco-3 (timing and layout checks),9.4,0.0,15.0,,,,elara_eom_routed.rst
elara_eom-clock-4,elara_eom,clock trees (port strip and scan feeds),-3.7,-3.7,13.6,,,122031.6,elara_eom_ports_trunk.rst
elara_eom-route-5,elara_eom,routed (extracted),-16.5,,12.6,0,,124506.4,elara_eom_ports_trunk.rst
elara_eom-eco-4,elara_eom,final after ECO (extracted),30.5,0.0,25.1,,0,162380.6,elara_eom_ports_trunk.rst
elara_eom-early-1,elara_eom,early sign-off (placed DEF of elara_eom-eco-4),,,,,,,elara_eom-early.rst
elara_eom-early-2,elara_eom,early sign-off with max-delay bounds to scan_clk,,,,,,,elara_eom-early.rst
elara_eom-early-3,elara_eom,early sign-off with scan_clk idle in func mode,,,,,,,elara_eom-early.rst
elara_eom-route-6,elara_eom,routed (extracted; scan_clk idle in func mode),-57.1,-4525.3,9.4,,0,124458.0,elara_eom-early.rst
elara_eom-eco-5,elara_eom,final after ECO (extracted; scan_clk idle in func mode),30.4,0.0,25.1,,0,162380.6,elara_eom-early.rst
elara_eom-scan-out-1,elara_eom,lane scan outputs against a one-cycle func budget (elara_eom-eco-5),-984.9,,,,,,elara_eom-scan-out.rst
elara_eom-signoff-whole-2,elara_eom,whole sign-off with record (elara_eom-eco-5),20.1,0.0,21.3,,0,,elara_eom-signoff-whole.rst
eom_lane-signoff-9,eom_lane,whole sign-off on a rebuilt lane (eom_lane-eco-2 rebuilt),34.4,0.0,12.5,,0,6475.0,eom_lane-signoff-whole.rst
elara_eom-signoff-whole-3,elara_eom,whole sign-off with record (elara_eom-eco-5; configuration of 60779f3),20.1,0.0,21.3,,0,,elara_eom-signoff-whole.rst
eom_lane-eco-3,eom_lane,final after ECO (LVT trees; rebuilt on a new machine),,,,,,,eom_lane-clock-tree.rst
eom_lane-eco-4,eom_lane,final after ECO (SLVT trees; ports straight to the muxes),29.6,0.0,14.0,,,6498.1,eom_lane-clock-tree.rst
eom_lane-eco-5,eom_lane,final after ECO (SLVT trees; one port buffer ahead of each mux),25.6,0.0,14.1,,,6495.5,eom_lane-clock-tree.rst
eom_lane-signoff-10,eom_lane,whole sign-off with record (eom_lane-eco-5),28.9,0.0,12.9,,0,6451.5,eom_lane-signoff-whole.rst
elara_eom-clock-5,elara_eom,clock trees (SLVT trunk and tree; RVT scan mux; lane without port buffers),,,,,,,elara_eom-clock-insertion.rst
elara_eom-route-7,elara_eom,routed (extracted; elara_eom-clock-5),-34.5,,,,,,elara_eom-clock-insertion.rst
elara_eom-clock-6,elara_eom,clock trees (SLVT scan mux; memories on BUFx12f),,,,,,,elara_eom-clock-insertion.rst
elara_eom-route-8,elara_eom,global route repaired (elara_eom-clock-6),-10.9,-14.0,,,,124118.7,elara_eom-clock-insertion.rst
elara_eom-clock-7,elara_eom,clock trees (lane eom_lane-eco-5),-30.2,-200.5,37.1,,,121949.9,elara_eom-clock-insertion.rst
elara_eom-route-9,elara_eom,routed (extracted; elara_eom-clock-7),-116.8,-10702.7,42.7,,,124233.3,elara_eom-clock-insertion.rst
elara_eom-clock-8,elara_eom,clock trees (memories on leaf copies again),0.0,0.0,36.4,,,122059.8,elara_eom-clock-insertion.rst
elara_eom-route-10,elara_eom,routed (extracted; elara_eom-clock-8),-121.2,-8169.7,37.7,,,124195.6,elara_eom-clock-insertion.rst
elara_eom-early-4,elara_eom,early sign-off (placed top of elara_eom-clock-8; gated scan outputs),,,,,,,elara_eom-clock-insertion.rst
elara_eom-route-11,elara_eom,routed (extracted; no repair_design at global route),-12.2,-64.2,36.5,,0,122780.3,elara_eom-clock-insertion.rst
elara_eom-eco-6,elara_eom,final after ECO (extracted; elara_eom-route-11),42.8,0.0,24.9,,0,162380.6,elara_eom-clock-insertion.rst
elara_eom-signoff-whole-4,elara_eom,whole sign-off with record (elara_eom-eco-6; 20 checks passed when recorded),,,,,,,elara_eom-signoff-whole.rst
elara_eom-clock-9,elara_eom,clock trees (delay cells at the early lanes' scan_clk pins; phase outputs from the mean in shift),-34.4,-232.4,10.2,,,121894.3,elara_eom-scan-clock.rst
elara_eom-route-12,elara_eom,routed (extracted; elara_eom-clock-9),-31.7,-549.8,7.5,,0,122933.6,elara_eom-scan-clock.rst
elara_eom-eco-7,elara_eom,final after ECO (extracted; elara_eom-route-12),-45.1,-2587.1,21.0,,0,162380.6,elara_eom-scan-clock.rst
elara_eom-eco-8,elara_eom,final after ECO with area priced low (extracted; elara_eom-route-12),-44.7,-2557.9,20.9,,0,162380.6,elara_eom-scan-clock.rst
elara_eom-signoff-whole-5,elara_eom,whole sign-off with record (elara_eom-eco-6 rebuilt; SIGNOFF OPEN on the phase outputs' shift delay),32.7,0.0,23.3,,0,9379.8,elara_eom-signoff-whole.rst
elara_eom-eco-9,elara_eom,final after ECO with delay cells at the early lanes' scan_clk pins (extracted; elara_eom-route-11 rebuilt identically),35.0,0.0,25.0,,0,162380.6,elara_eom-scan-clock.rst
eom_lane-signoff-11,eom_lane,whole sign-off with record on commit 41add7f (eom_lane-eco-5; SIGNOFF PASS),28.9,0.0,12.9,,0,6451.5,eom_lane-signoff-whole.rst
elara_eom-signoff-whole-6,elara_eom,whole sign-off with record (elara_eom-eco-9; SIGNOFF FAIL on levels only: the lane's run beside it had not yet written its report; power and IR undercounted),26.2,0.0,22.3,,0,9186.2,elara_eom-signoff-whole.rst
eom_lane-signoff-12,eom_lane,whole sign-off with record from a clean checkout (make signoff on commit 6a68adf; eom_lane-eco-5 rebuilt byte for byte; SIGNOFF PASS),28.9,0.0,12.9,,0,6451.5,release.rst
elara_eom-signoff-whole-7,elara_eom,whole sign-off with record from a clean checkout (make signoff on commit 6a68adf; elara_eom-eco-9 rebuilt byte for byte; SIGNOFF PASS),26.2,0.0,22.3,,0,9186.2,release.rst
eom_lane-release-1,eom_lane,sign-off with release bars on the outputs of eom_lane-signoff-12 (SIGNOFF PASS),28.9,0.0,12.9,,0,6451.5,release.rst
elara_eom-release-1,elara_eom,sign-off with release bars on the outputs of elara_eom-signoff-whole-7 (commit 1ba56e4; SIGNOFF PASS; version 1.0),26.2,0.0,22.3,,0,9186.2,release.rst
elara_eom-bench-dwell-1,elara_eom,bench runs apb and errors with the STATUS and deskew checks on the dwell controller of e8f32e5 (BENCH FAIL in both),,,,,,,elara_eom-dwell-control.rst
elara_eom-bench-dwell-2,elara_eom,all twelve bench runs on the mended dwell controller (d6ba48d; BENCH PASS in all),,,,,,,elara_eom-dwell-control.rst
elara_eom-bench-dwell-3,elara_eom,sign-off bench check on 9d1c0f8 with the dwell controller of e8f32e5 (FAIL: apb and errors fail),,,,,,,elara_eom-dwell-control.rst
elara_eom-clock-10,elara_eom,clock trees (layout from synthesis on d6ba48d with the memory check derate),2.0,0.0,10.5,,,122182.1,elara_eom-dwell-control.rst
elara_eom-route-13,elara_eom,routed (extracted; elara_eom-clock-10),-17.5,-242.2,-10.8,,0,122838.6,elara_eom-dwell-control.rst
elara_eom-eco-10,elara_eom,final after ECO (extracted; 71 scan clock delay cells),30.5,0.0,25.1,,0,162380.6,elara_eom-dwell-control.rst
eom_lane-signoff-13,eom_lane,whole sign-off with record on commit 9d1c0f8 (eom_lane-eco-5 rebuilt with the same figures; SIGNOFF PASS),28.9,0.0,12.9,,0,6451.5,elara_eom-dwell-control.rst
elara_eom-signoff-whole-8,elara_eom,whole sign-off with record on commit 9d1c0f8 (elara_eom-eco-10; SIGNOFF PASS),21.4,0.0,23.8,,0,9501.2,elara_eom-dwell-control.rst
elara_eom-bench-ber-1,elara_eom,bench run apb with every BER target bit read back (41409db: PASS on the RTL; FAIL with line 139 of eom_regs narrowed; the bench of 983b826 passes that fault),,,,,,,elara_eom-ber-target-check.rst
elara_eom-bench-ber-2,elara_eom,sign-off bench check on 41409db with line 139 of eom_regs narrowed (FAIL: apb fails),,,,,,,elara_eom-ber-target-check.rst
eom_lane-signoff-14,eom_lane,whole sign-off with record on commit 41409db (layout rebuilt with the figures of eom_lane-eco-5; SIGNOFF PASS),28.9,0.0,12.9,,0,6451.5,elara_eom-ber-target-check.rst
elara_eom-signoff-whole-9,elara_eom,whole sign-off with record on commit 41409db (layout rebuilt with the figures of elara_eom-eco-10; SIGNOFF PASS),21.4,0.0,23.8,,0,9501.2,elara_eom-ber-target-check.rst
elara_eom-fit-accuracy-0,elara_eom,fitter model at N_BINS 32 on four eyes against the earlier accuracy figure (three contours off by 2.03 to 2.68 quarter codes; one FIT_FAIL at sigma 3.5),,,,,,,elara_eom-fit-accuracy.rst
elara_eom-fit-accuracy-1,elara_eom,fitter model sweep at N_BINS 32 (seed 1; 2000 random eyes at each of 7 hit counts and 23 sigmas; sets the accuracy table),,,,,,,elara_eom-fit-accuracy.rst
elara_eom-fit-accuracy-2,elara_eom,fitter model sweep at N_BINS 32 (seed 2; 2000 random eyes at each of 7 hit counts and 23 sigmas; sets the accuracy table),,,,,,,elara_eom-fit-accuracy.rst
elara_eom-fit-accuracy-3,elara_eom,fitter model sweep at N_BINS 32 (seed 3; 4000 other eyes at each step; held out; every figure within the table),,,,,,,elara_eom-fit-accuracy.rst

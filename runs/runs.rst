Runs
====

One row per run that reached a stage. Slack is at the SS corner in ``func``
with 5% OCV and the 38 ps and 8 ps uncertainties. Figures that rest on the
derived SRAM views are estimates. Each run that decided something has a
record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cells / area
     - Record
   * - s1, first synthesis
     - 1c18cf3
     - synthesis
     -
     -
     -
     -
     -
     - 50,242 / 9,880 um2
     - ``r01_sizing``
   * - b1, bench on the full RTL
     - 1c18cf3
     - bench
     -
     -
     -
     -
     -
     -
     - ``r02_workload_rotation``
   * - p1, placement
     - b776c90
     - detailed placement
     - +135.5
     - 0
     - +7.6
     -
     -
     - 50,228 / 10,715 um2 (53%)
     - ``r03_placement``
   * - b2, function checks
     - 96f281a
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``r05_mutants``
   * - c1, clock tree and global route
     - a8144f0
     - global route (stopped by its own check)
     - -77.7 (flow view)
     - -4,728
     - +9.9
     - 0
     -
     - 61,571
     - ``r04_clock_tree``
   * - r06, clock tree (SLVT gates and buffers)
     - c128150
     - clock tree, placement parasitics
     - -7.0
     - -37.5
     - +17.6 SS, -17.5 FF
     -
     -
     - 59,086 / 7,860 um2
     - ``r06_routing``
   * - r06, global route
     - c128150
     - global route
     - -9.1
     - -52.5
     - +27.9 SS, +10.0 FF
     - 0
     -
     - 59,495 / 7,890 um2
     - ``r06_routing``
   * - r06, routed (s1, whole sign-off)
     - c128150
     - GDS, whole sign-off
     - +59.1
     - 0
     - +4.6 func, -204.4 shift
     - 0
     - 0
     - 59,495 / 7,890 um2
     - ``r06_routing``
   * - r09, idle and full-load power
     - c128150 (r06 database)
     - power check over the idle and workload windows
     -
     -
     -
     -
     -
     -
     - ``r09_power``
   * - r10, synthesis for the rtl check
     - 9ecdc00
     - synthesis, rtl check
     -
     -
     -
     -
     -
     - 49,977
     - ``r10_rtl_check``
   * - r11, timed scan inputs in shift
     - c128150 (r06 database)
     - sign-off's shift timing read back
     -
     -
     - +4.6 on scan inputs
     -
     -
     -
     - ``r11_shift_timing``
   * - r13, hand-off views of r06
     - 53552ab (r06 database)
     - hand-off views, model checks, flat lane timing
     -
     -
     -
     -
     -
     -
     - ``r13_handoff``
   * - r08, bench, resets and mutants
     - 6bb0b16
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``r08_bench_resets``
   * - r07, clock tree
     - f1a5d80
     - clock tree, placement parasitics
     - +9.8
     - 0
     - +10.4 SS, -13.3 FF
     -
     -
     - 56,623 / 7,500 um2
     - ``r07_closure``
   * - r07, global route
     - f1a5d80
     - global route
     - +26.7
     - 0
     - +13.4 SS, +3.8 FF
     - 0
     -
     - 57,000 / 7,528 um2
     - ``r07_closure``
   * - r07, routed
     - f1a5d80
     - GDS
     - +73.3
     - 0
     - +2.7 SS, -18.1 FF (flow view)
     - 0
     - 0
     - 57,000 / 7,528 um2
     - ``r07_closure``
   * - r12, ECO session on the r06 database
     - aa81122
     - incremental route
     -
     -
     -
     -
     - 0
     -
     - ``r12_eco``
   * - r14, clock tree
     - b01d767
     - clock tree, placement parasitics
     - -7.2
     - -55.2
     - +14.8 SS, -13.4 FF
     -
     -
     - 56,532 / 7,493 um2
     - ``r14_slew_hold``
   * - r14, global route
     - b01d767
     - global route
     - +22.5
     - 0
     - +22.3 SS, +3.1 FF
     - 0
     -
     - 56,818 / 7,514 um2
     - ``r14_slew_hold``
   * - r14, routed, scan-input ECO
     - b01d767
     - GDS, whole sign-off (FAIL: one hold miss of 0.8 ps at FF)
     - +49.2 (sign-off)
     - 0
     - +23.2 SS, -0.8 FF (sign-off)
     - 0
     - 0
     - 56,846 / 7,516 um2
     - ``r14_slew_hold``
   * - r15, r14's route with the input ECO
     - 90e4b65
     - GDS, whole sign-off and release (SIGNOFF PASS)
     - +49.9 (sign-off)
     - 0
     - +23.2 SS, +7.4 FF (sign-off)
     - 0
     - 0
     - 56,869 / 7,518 um2
     - ``r14_slew_hold``
   * - r16, 1.0 netlist, unit and SRAM gates at the pin (trial)
     - fe5997a, trial tree scripts not committed
     - clock tree
     - latest register 344.5 ps
     -
     -
     -
     -
     - 608 balancing buffers
     - ``r16_standby``
   * - r17c, 1.1, root gates, standby branch, branches balanced below the gates
     - 9de8320
     - clock tree, global route (GRT-0116 after hold repair)
     - +2.5 (stage figures)
     - 0
     - +1.0 FF
     - failed
     -
     - 62,170 instances
     - ``r16_standby``
   * - r17, 1.1, balancing buffers at their loads
     - ca8f741
     - detailed route
     - +12.6 (global route)
     - 0
     - +4.6 FF (clock tree)
     - 0
     -
     - 58,401 / 7,590 um2 (global route)
     - ``r16_standby``
   * - r18, 1.1, clock ECO on r17's routing
     - 493edf7
     - GDS, whole sign-off
     - +31.3 (sign-off)
     - 0
     - +8.1 FF (sign-off)
     - 0
     - 0
     - 58,483 / 7,599 um2
     - ``r18_clock_eco``
   * - r19a, 1.2 trial, scan chains in clock order, tree top sized
     - 3e45fe4 (standby ladder of four steps)
     - clock tree
     - +3.6 (stage figures)
     - 0
     - +3.1 FF (stage figures)
     -
     -
     - 54,372 / 7,278 um2
     - ``r19_scan_order``
   * - r19b, r19a with the builder's buffer list BUFx6f, BUFx8, BUFx12
     - 3e45fe4 (as r19a)
     - clock tree
     - +0.5 (stage figures)
     - 0
     - +2.2 FF (stage figures)
     -
     -
     - 54,359 / 7,259 um2
     - ``r19_scan_order``
   * - r19c, 1.2 trial, as r19a with the whole standby ladder
     - 3e45fe4
     - clock tree
     - +5.0 (stage figures)
     - 0
     - +3.1 FF (stage figures)
     -
     -
     - 54,370 / 7,278 um2
     - ``r19_scan_order``
   * - r20, 1.2 flow on the 1.1 RTL from an empty folder
     - 2e2f2da
     - routing (clock ECO stopped on DRT-1231)
     - +37.9 (stage figures, routed)
     - 0
     - -0.5 FF (stage figures, before the ECOs)
     - 0
     - 0
     - 54,732 / 7,324 um2
     - ``r20_capture_gate``
   * - r21, capture data gate at the centre of its flops
     - 6b8f775 (gate placement of the trial)
     - clock tree
     -
     -
     -
     -
     -
     -
     - ``r20_capture_gate``
   * - r21a, capture data gate beside the valid flop, intake gate
     - 6b8f775
     - clock tree
     - +11.7 (stage figures)
     - 0
     - +4.4 FF (stage figures)
     -
     -
     - 53,848 / 7,228 um2
     - ``r20_capture_gate``
   * - r22, 1.2 from an empty folder
     - 6579363
     - clock ECO (its check found 23 drivers without extraction)
     - +46.4 (stage figures, routed)
     - 0
     - +1.0 FF (stage figures, before the ECOs)
     - 0
     - 0
     - 54,223 cells
     - ``r20_capture_gate``
   * - r22b, r22's placement, clock tree of 051d343
     - 051d343
     - clock tree
     - +11.7 (stage figures)
     - 0
     - +4.4 FF (stage figures)
     -
     -
     - 53,791 cells
     - ``r20_capture_gate``
   * - r22c, r22's clock ECO database with the 60 unloaded buffers removed (trial)
     - 9ef9a55
     - sign-off (FAIL: crossings, record)
     - +48.4 (sign-off)
     - 0
     - +2.9 FF (sign-off)
     - 0
     - 0
     - idle ratio 14.9%
     - ``r23_release_1_2``
   * - r23, first release build from an empty folder
     - 9ef9a55, then 8d40818
     - clock ECO (first round 60.5 ps; machine restart in the second)
     - 
     - 0
     - 
     - 0
     - 0
     - 53,791 cells at the tree
     - ``r23_release_1_2``
   * - r24, release 1.2 from an empty folder
     - 8d40818
     - sign-off (PASS, --record and --release)
     - +48.9 (sign-off)
     - 0
     - +7.9 FF (sign-off)
     - 0
     - 0
     - 54,214 / 7,269 um2
     - ``r23_release_1_2``
   * - r25, release 1.3 from an empty folder
     - c1e085a
     - sign-off (PASS, --record and --release); idle ratio 27.1% at SS
     - +13.7 (sign-off)
     - 0
     - +1.8 FF (sign-off)
     - 0
     - 0
     - 53,951 / 7,248 um2
     - ``r25_release_1_3``
   * - r26, r25's layout rebuilt with the threshold boundary bench in sign-off
     - 75cc212
     - sign-off (PASS, --release, 30 passed with faults)
     - +13.7 (sign-off)
     - 0
     - +1.8 FF (sign-off)
     - 0
     - 0
     - GDS equal to r25's; 7,248 um2
     - ``r26_threshold_bench``

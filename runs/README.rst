Run records
===========

Each run that decided something has a short record here. The table lists
every run in order, with the stage it reached and its main figures. Slack is
setup at ss_100C_1v60 with 5% derate and 0.4 ns uncertainty unless the record
says otherwise. Cells are synthesized cells, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ns
     - hold ns
     - overflow
     - DRC
     - cells
     - area um2
   * - R01 (depth 16)
     - a6baaa8 with depth 16
     - strip
     - global placement
     - -24.46
     - -0.32
     - not run
     - not run
     - 67,480
     - 712,724 placed
   * - R01, R02 (depth 10)
     - a6baaa8
     - strip
     - detailed placement, global route estimate
     - -21.05
     - -0.32
     - 64,810 (96.7%)
     - not run
     - 42,256
     - 456,233 placed
   * - R03
     - a94f33f
     - top
     - detailed placement
     - -0.361
     - -0.026
     - stopped
     - not run
     - 48,490
     - 5,111,529 with macros
   * - R04
     - 1249d44
     - strip
     - detailed placement, global route estimate
     - -6.894
     - -0.391
     - 144,803 (113.4%)
     - not run
     - 48,407
     - 532,160 placed
   * - R05
     - 1249d44
     - top
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 

   * - R07
     - 458ef5d
     - strip
     - detailed placement, global route estimate
     - -6.645
     - -0.482
     - 122,096 (106.8%)
     - not run
     - 44,167
     - 498,303 placed

   * - R08
     - 13c1a9f
     - top
     - detailed placement
     - -0.112
     - -0.026
     - estimate stopped (GRT-0229)
     - not run
     - 48,490
     - 5,565,344 with macros

   * - R09
     - 77eac47
     - strip
     - detailed placement, global route estimate
     - -6.701
     - -0.617
     - 103,833 (102.8%)
     - not run
     - 44,292
     - 505,059 placed
   * - R10
     - b337787
     - strip
     - detailed placement, global route estimate
     - -4.300
     - -0.352
     - 85,167 (99.5%)
     - not run
     - 44,263
     - 502,579 placed
   * - R11
     - e8f04eb
     - strip
     - detailed placement, global route estimate
     - -4.003
     - -0.567
     - 94,340 (100.2%)
     - not run
     - 44,263
     - 500,012 placed
   * - R12
     - 1154d91
     - strip
     - detailed placement, global route estimate
     - -3.415
     - -0.327
     - 91,650 (100.2%)
     - not run
     - not recorded
     - 494,902 placed
   * - R13
     - 09949d0
     - strip
     - detailed placement, global route estimate
     - -4.302
     - -0.576
     - not recorded
     - not run
     - not recorded
     - 502,381 placed
   * - R14
     - 9a56399
     - strip
     - detailed placement, global route estimate
     - -3.039
     - -0.137
     - 105,354 (105.3%)
     - not run
     - not recorded
     - 536,961 placed, scan
   * - R15
     - ea53500
     - strip
     - detailed placement, global route estimate
     - -3.400
     - -0.298
     - not recorded
     - not run
     - not recorded
     - 530,534 placed, scan
   * - R16
     - a3fc578
     - strip
     - detailed placement, global route estimate
     - -4.224
     - -0.376
     - not recorded
     - not run
     - not recorded
     - 537,900 placed, scan
   * - R17
     - f3976c2
     - strip
     - detailed placement, global route estimate
     - -2.646
     - -0.244
     - 95,587 (104.8%)
     - not run
     - 44,563
     - 528,517 placed, scan
   * - R18
     - 0b53186
     - strip
     - detailed placement, global route estimate
     - -3.283
     - -0.346
     - not recorded
     - not run
     - not recorded
     - 531,486 placed, scan
   * - R19
     - 286d098
     - strip
     - detailed placement, global route estimate
     - -2.661
     - -0.416
     - 101,447 (104.2%)
     - not run
     - 44,238
     - 544,013 placed, scan
   * - R19 tree and route
     - 286d098
     - strip
     - clock tree, global route (stopped on overflow)
     - -3.056
     - 0.047
     - 124,382 (114.4%)
     - not run
     - 44,238
     - 576,256 after the tree, scan
   * - R20
     - f740597
     - strip
     - detailed placement, global route estimate
     - -6.713
     - -0.139
     - not recorded
     - not run
     - not recorded
     - 533,872 placed, scan
   * - R21
     - 686b4d7
     - strip
     - detailed placement, global route estimate
     - -2.178
     - -0.315
     - 104,429 (105.2%)
     - not run
     - 44,270
     - 538,879 placed, scan
   * - R22
     - 027599e
     - strip
     - detailed placement
     - -1.374
     - -0.508
     - not read
     - not run
     - 44,851
     - 546,218 placed, scan
   * - R23
     - a14be98
     - strip
     - detailed placement, global route estimate
     - -1.093
     - -0.245
     - 102,172 (106.1%)
     - not run
     - 44,909
     - 542,638 placed, scan
   * - R23 tree and route
     - a14be98
     - strip
     - clock tree, global route (stopped on overflow)
     - -2.655
     - 0.050
     - 127,612 (116.0%)
     - not run
     - 44,909
     - 577,629 after the tree, scan
   * - R24
     - eb995b9
     - strip
     - detailed placement, global route estimate; tree and global route
       (stopped on overflow)
     - -1.119 placed, -2.915 after the tree
     - -0.388 placed, 0.050 after the tree
     - 3,342 (64.1%) placed, 2,431 (71.1%) after the tree
     - not run
     - 44,909
     - 578,073 placed, 618,157 after the tree, scan
   * - R25
     - f6d338b
     - strip
     - tree with split clock gates, global route, detailed route (bounded)
     - -2.408 after the tree, -9.836 on global routes
     - 0.050 after the tree
     - 309 (64.2%)
     - see the record
     - 44,909
     - 619,104 after the tree, scan
   * - R26
     - 937bf29
     - top
     - detailed placement, tree, global route, detailed route (bounded)
     - -0.314 placed, -2.063 after the tree, -10.674 on global routes
     - -1.133 placed, 0.047 after the tree
     - 0 (global route)
     - see the record
     - 48,481
     - 8,144,142 placed, 8,267,508 after the tree, with macros
   * - R27
     - 486e9b7
     - strip
     - square outline at 38%, congestion relief, tree, global route with repair
     - -1.929 placed, -3.415 after the tree, -5.250 on global routes
     - -0.364 placed, 0.051 after the tree
     - 3,393 placed (69.2%), 4,033 global route (74.7%)
     - 1,100 router, 334 signoff DRC
     - 44,947
     - 599,942 placed, 645,644 after the tree, scan
   * - R27
     - 486e9b7
     - top
     - placement at 0.47 then 0.40 around the square strips, tree, global route
     - -0.885 placed at 0.47, -1.061 at 0.40; -1.886 after the tree
     - -1.031 placed, 0.045 after the tree
     - 0 (global route)
     - 76,731 after three passes at 0.47 (stopped)
     - 48,481
     - 8,487,819 placed, with macros
   * - R28
     - fc618b7
     - top
     - detailed route to the end from R27's global route, antenna repair, finish, GDS, sign-off
     - -2.677 extracted
     - -1.677 slow, -0.666 fast, extracted
     - 0 (global route)
     - 0 router; signoff DRC see the record
     - 48,481
     - 8,633,991 routed, with macros (67%)
   * - R28
     - fc618b7
     - strip
     - detailed route from R27's global route with the full schedule, antenna repair (running)
     - as R27
     - as R27
     - 4,033 global route (74.7%)
     - 0 router after 43 passes; route after the antenna repair running
     - 44,947
     - as R27
   * - R29
     - 2f381d7
     - top
     - tree with port buffers and clock gate copies, global and detailed route (first clean route kept), finish, GDS, sign-off
     - -2.885 tree (slow corner alone); -3.070 extracted
     - 0.119 slow, 0.050 fast at the tree; -1.105 slow, -0.488 fast extracted
     - 0 (global route)
     - 0 router after 17 passes
     - 48,481
     - see the record
   * - R29
     - route stage of 34e6baf
     - strip
     - R28's route again from R27's global route, kept (5_2_route.odb), finish, GDS, views, sign-off with --record
     - -4.535 extracted
     - 0.161 slow, 0.015 fast extracted
     - 4,033 global route (74.7%)
     - 0 router after 43 passes; signoff DRC and LVS clean
     - 44,947
     - as R27
   * - R30
     - 5a3ccf9
     - strip
     - ECO rounds on R29's clean route (port buffers, slew, hold), finish, GDS, views, sign-off with --record; the antenna round stopped
     - -4.301 extracted, -4.317 signoff
     - 0.249 slow, 0.050 fast extracted
     - as R29
     - 0 router after each round; signoff DRC and LVS clean
     - 44,947
     - see the record
   * - R30
     - 5a3ccf9
     - top
     - ECO rounds 5_4 (antennas, clk_ctrl hold), 5_5 (antennas, slew, hold) and 5_6 (slew, hold) on R29's routed top, finish, GDS, sign-off with --record after 5_5 and 5_6
     - -4.385 signoff (5_6); -7.880 signoff (5_5)
     - met slow, -0.043 typical, -0.012 fast signoff (5_6)
     - 0 (global route)
     - 0 router after each round; signoff DRC and LVS clean (5_5, 5_6)
     - 48,481
     - see the record
   * - R31
     - 4663005 with the R31 RTL
     - strip
     - detailed placement (one squaring, kept; hold rule at five groups; no or4 cells)
     - -1.625 (kept); -2.028; -1.959
     - -0.556
     - 2,624 (66.9%)
     - not run
     - 45,967
     - 390,368
   * - R31
     - 4663005 with the R31 RTL
     - top
     - detailed placement against R30's strip views
     - -0.772
     - -0.588
     - 0 (21.3%)
     - not run
     - 49,147
     - 1,497,136
   * - R31
     - join engine and group changes
     - top
     - detailed placement against R30's strip views
     - -0.682
     - -0.592
     - not read
     - not run
     - 52,989
     - 1,525,841
   * - R31
     - fcaad57 RTL, 1e28309 flow
     - top
     - detailed placement against R30's strip views
     - -0.085
     - -0.586
     - not read
     - not run
     - 52,989
     - 1,525,841
   * - R31
     - RTL and flow of the commit that records it
     - strip
     - detailed placement, clock tree (run finder marks and carry count, close queue head registers)
     - -0.827 placed; -1.370 after the tree
     - -0.503 placed; 0.260 slow, 0.050 fast after the tree
     - 8,062 (70.9%)
     - not run
     - 45,920
     - 392,799
   * - R31
     - 428470b
     - top
     - detailed placement against the new strip's tree views
     - -0.057
     - -0.984
     - not read
     - not run
     - 52,989
     - 1,525,841
   * - R32
     - fbadd0a (RTL of 428470b)
     - strip
     - 34% outline, two kept relief rounds, tree, global route with repair, detailed route (stopped in its second pass)
     - -0.781 placed; -1.137 after the tree; -9.068 on global routes before repair, -3.550 after
     - -0.310 placed; 0.227 slow, 0.050 fast after the tree; 0.053 and 0.050 after the global route's repair
     - 1,753 placed (65.6%), 2,204 global route (71.4%)
     - 120,606 after the router's first pass
     - 45,920
     - 611,353 placed, 654,204 after the tree, scan
   * - R32
     - fbadd0a (RTL of 428470b)
     - top
     - detailed placement against the strip above
     - -0.458 placed
     - -1.082 placed
     - 9 (25.4%)
     - not run
     - 52,989
     - 9,477,039 placed, with macros (67%)
   * - R32
     - RTL of 428470b, flow of the commit that records it (a222oi_1 barred in the strip)
     - strip
     - detailed placement, tree, global route with repair, detailed route (running)
     - -0.530 placed; -0.734 after the tree; -3.100 on global routes before repair, -2.070 after
     - -0.410 placed; 0.175 slow, 0.050 fast after the tree; 0.157 and 0.040 after the global route's repair
     - 41 placed (60.5%), 0 global route (62.6%)
     - see the record
     - 47,482
     - 590,469 placed, 635,637 after the tree, scan
   * - R32
     - as above
     - top
     - detailed placement against the strip above (with the bar: -0.740), tree, global route (antenna repair running)
     - -0.229 placed; clk_core -2.898 after the tree
     - -1.197 placed; 0.082 slow, 0.048 fast after the tree
     - 0 placed (23.5%), 3,067 global route (28.1%)
     - not run
     - 52,989
     - 9,587,259 placed, with macros (67%)
   * - R33
     - route stage of 598e1b2, ECO rounds of ec7cc7c
     - strip
     - detailed route (23 passes, clean), two ECO rounds, finish, GDS,
       views, sign-off (OPEN, 23 passed)
     - -0.661 extracted, -0.672 at sign-off
     - 0.060 slow, 0.011 fast extracted
     - 0 (62.6%, R32's global route)
     - 0 (sign-off DRC passes)
     - 47,482
     - 644,842 routed (36%)
   * - R33
     - fcb75f7
     - top
     - global route again (no repair in the stage), antenna repair and
       detailed route on it (running: 53,097 after five passes)
     - -39.973 on the global routes (a crowded net)
     - not run
     - 3,067 global route (28.1%)
     - not run
     - 52,989
     - as R32
   * - R34
     - RTL of 428470b, floorplan of the commit that records it
     - top
     - floorplan (AXI pins west of u_buf_lo, 160 um SRAM channel, 120 um
       buffer gap), placement, tree, global route, detailed route (996
       after 15 passes, stopped; bounded at twelve passes, 1,553 on disk)
     - -0.352 placed; -4.773 slow after the tree; -9.482 on the global
       routes (clk_core's detoured port net)
     - -0.512 placed; 0.060 slow, 0.045 fast after the tree
     - 0 placed (20.7%), 504 global route (23.9%)
     - see the record
     - 52,989
     - 9,583,954 placed, with macros (65%)
   * - R35
     - RTL of 428470b, flow of ee3e996
     - top
     - R34's bounded route finished as routed, GDS, sign-off (FAIL, 20
       passed), scan simulation, flat timing; route continued (1,120
       after eleven more passes); routability-driven placement trial
       (not kept)
     - -9.903 extracted, -10.237 at sign-off (a detoured net);
       routability trial -0.747 placed
     - -1.693 slow, -0.655 fast extracted (no ECO round)
     - routability trial 702 global route (25.5%)
     - 1,553 (sign-off reads 1,506), 1,120 continued
     - 52,989
     - as R34
   * - R36
     - RTL of 428470b, flow of 5b6bd6d with trial scripts
     - top
     - tree stage trials on one placed database (clock gate placement,
       skipped nets); none kept, detailed routes stopped with the session
     - see the record
     - see the record
     - not run
     - not run
     - 52,989
     - as R34
   * - R37
     - RTL of b0f383a (strip's third form), flow of the commit that
       records it
     - strip
     - placement of three RTL forms, tree and global route of the third
     - -3.234, -2.815 and -1.442 placed; -3.357 slow after the tree
     - -0.476 placed (reset recovery); 0.266 slow, 0.047 fast after the tree
     - 78 placed (61.1%)
     - not run
     - 48,063 (first form), 47,910
     - 590,625 placed (32%)
   * - R37
     - RTL of b0f383a
     - top
     - placement, tree and global route on the strip's tree views
     - -0.473 placed (an SRAM read, estimate); -6.538 slow after the
       tree; -7.123 on the global routes
     - -0.989 placed; 0.066 slow, 0.044 fast after the tree
     - 0 placed (20.5%), 0 global route
     - not run
     - 53,287
     - 9,466,589 placed, with macros (65%)
   * - R38
     - RTL and flow of the commit that records it
     - top
     - placement on R37's strip tree views, three RTL forms (see
       the record)
     - -3.065 placed (the join engine's commit); the one-stage group
       accumulators -8.298
     - -0.991 placed
     - 0 placed (22.7%)
     - not run
     - 60,220
     - 9,590,005 placed, with macros (66%)
   * - R39
     - RTL of c31f30d, flow of the commit that records it
     - strip
     - rebuilt on a new machine: placement and tree (8 threads)
     - -1.671 placed; -3.562 slow after the tree
     - -0.483 placed; 0.172 slow, 0.048 fast after the tree
     - 90 placed (61.3%)
     - not run
     - 47,910
     - 590,677 placed (32%)
   * - R39
     - RTL of c31f30d and four forms in ``r39/``, flow of the commit
       that records it
     - top
     - placement of five RTL forms on R39's strip tree views; tree and
       global route of c31f30d
     - -2.839 placed (completion check), forms -2.536 to -4.471;
       -6.132 slow after the tree; -8.084 on the global routes
     - -1.057 placed; 0.063 slow, 0.047 fast after the tree; -15.092
       fast on the global routes (control clock outputs)
     - 6 placed (22.8%), 0 global route (24.9%)
     - not run
     - 60,220; forms 60,680 to 62,510
     - 9,594,288 placed, with macros (66%)
   * - R40
     - R39's RTL with three forms of the link queue heads (lost, not
       committed)
     - top
     - placement on R39's strip tree views (4 threads)
     - -2.761 to -3.862 placed (baseline -2.839)
     - not read
     - not read
     - not run
     - 61,033 to 62,856
     - not read
   * - R40
     - R39's RTL with a record ring (lost, not committed)
     - strip
     - placement and global route estimate
     - -2.056 placed (baseline -2.292 on the same machine)
     - not read
     - 1,531 placed (65.1%; baseline 130, 60.8%)
     - not run
     - 53,915
     - not read
   * - R41
     - RTL and flow of the commit that records it
     - strip
     - placement, tree and views (8 threads)
     - -2.106 placed; -3.523 slow after the tree
     - -0.286 placed; 0.050 slow after the tree
     - 505 placed (64.7%)
     - not run
     - 52,593
     - 646,899 placed (32%)
   * - R41
     - RTL and flow of the commit that records it
     - top
     - placement on R41's strip tree views (8 threads)
     - -7.498 placed (rename compares into ``full_commit``)
     - -1.187 placed
     - 0 placed (28.6%)
     - not run
     - 73,855
     - see record
   * - R42
     - b677d22
     - strip
     - placement, tree and views (8 threads)
     - -0.647 placed; -2.370 slow after the tree
     - -0.357 placed; 0.260 slow, 0.050 fast after the tree
     - 867 placed (61.66%)
     - not run
     - 51,018
     - 631,942 placed (32%)
   * - R42
     - 0e92fbe (not kept)
     - strip
     - placement and tree (8 threads)
     - -1.362 placed; -3.838 slow after the tree
     - 0.262 slow, 0.050 fast after the tree
     - 1,414 placed (62.88%)
     - not run
     - 50,985
     - not read
   * - R42
     - R41's top RTL on R41's strip views
     - top
     - placement (8 threads), repeat of R41
     - -7.498 placed
     - -1.187 placed
     - 0 placed (28.57%)
     - not run
     - 73,855
     - see R41
   * - R42
     - R41's RTL with runs/r42/join_commit_split.patch, on b677d22's strip views
     - top
     - placement (8 threads)
     - -9.533 placed (-15.377 after global placement)
     - -1.080 placed
     - not read
     - not run
     - 73,321
     - not read
   * - R43
     - 97a2dd1
     - strip
     - placement and tree (8 threads)
     - -0.959 placed; -3.243 slow after the tree
     - -0.404 placed; 0.258 slow, 0.050 fast after the tree
     - 438 placed (61.20%)
     - not run
     - 51,018
     - 636,980 placed (32%)
   * - R43
     - 97a2dd1 with the close queue's ``left_empty_next`` (not kept alone)
     - strip
     - placement and tree (8 threads)
     - -0.802 placed; -2.708 slow after the tree
     - -0.325 placed; 0.191 slow, 0.050 fast after the tree
     - 591 placed (61.20%)
     - not run
     - 50,931
     - 633,689 placed (32%)
   * - R43
     - 83160fb
     - strip
     - placement and tree (6 threads)
     - -0.403 placed; -1.479 slow after the tree
     - -0.344 placed; 0.222 slow, 0.050 fast after the tree
     - 587 placed (60.20%)
     - not run
     - 50,953
     - 628,685 placed (32%)
   * - R43
     - 83160fb
     - strip
     - global route (6 threads); detailed route started
     - -4.383 slow at global route (-7.161 before its repair)
     - 0.054 slow, 0.034 fast
     - 202 (65.44%)
     - not run
     - 50,953
     - see record
   * - R43
     - 97a2dd1
     - top
     - placement (4 threads) on 97a2dd1's strip tree views
     - -9.335 placed (-13.530 after global placement, 6 threads)
     - -1.177 placed
     - see record
     - not run
     - 73,855
     - 10,323,246 with macros (67%)
   * - R43
     - 97a2dd1, gain buffering before the placed repair (not kept)
     - top
     - placement (4 threads) on 97a2dd1's strip tree views
     - -9.401 placed (-13.530 after global placement, 6 threads)
     - -1.178 placed
     - estimate stopped (GRT-0228)
     - not run
     - 73,855
     - 10,264,312 with macros (67%)
   * - R43
     - 83160fb
     - top
     - placement (4 threads) on 97a2dd1's strip tree views
     - -10.902 placed (-15.503 after global placement)
     - -1.174 placed
     - estimate stopped (GRT-0228)
     - not run
     - 73,698
     - 10,314,601 with macros (67%)

Records: R01 first synthesis (``r01_first_synthesis.rst``), R02 first strip
placement (``r02_strip_first_place.rst``), R03 first top placement
(``r03_top_first_place.rst``), R04 restructured strip
(``r04_strip_restructured.rst``), R05 bench and mutants
(``r05_bench_mutants.rst``), R06 top floorplan with the restructured strip
(``r06_top_new_strip_floorplan.rst``), R07 trimmed strip
(``r07_strip_trimmed.rst``), R08 top placed against the trimmed strip
(``r08_top_place.rst``), R09 to R11 merge loop on group sets
(``r09_strip_group_sets.rst``), R12 to R19 hold from registers, scan and
the faster accumulate stage (``r12_strip_hold_scan.rst``), R20 to R23 two
squarings, a kept adder and the hold's counts, with R19's clock tree and global route
(``r20_strip_tree_route.rst``), R24 and R25 the 40% outline and split clock
gates (``r24_strip_outline.rst``), R26 the top around the 40% strips
(``r26_top_large_strip.rst``), R27 the square strip, congestion relief and
the top around it (``r27_square_strip.rst``), R28 detailed routes to the
end, the top's layout and sign-off (``r28_routes.rst``), R29 the top's
tree with clock gate copies and the strip's kept clean route
(``r29_top_tree.rst``), R30 ECO rounds on the routed layouts of both
levels and a timing study of the RTL (``r30_eco_rounds.rst``), R31 RTL
changes for placed timing (``r31_rtl_timing.rst``), R32 the strip's
congestion, relief rounds and a 34% outline (``r32_strip_relief.rst``),
R33 the R32 strip routed, extracted and signed off, and the top's route
(``r33_routes.rst``), R34 the top's floorplan round the record buffer and
the top's route (``r34_top_floorplan.rst``), R35 the R34 top finished and
signed off as routed, its route continued (``r35_top_signoff.rst``), R36
the top's clock gates after the tree (``r36_top_clock_gates.rst``), R37
the full-rate repairs laid out to the global route (``r37_full_rate.rst``),
R38 full row rate at the boundary merge (``r38_boundary_merge.rst``),
R39 the boundary merge's commit path and the top past placement
(``r39_commit_path.rst``), R40 link queue heads, the strip's record ring
and the control clock's hold (``r40_link_queue_heads.rst``), R41 the last
full-rate mends, placed (``r41_full_rate_mends.rst``), R42 the strip's
placed timing, a banked record ring and tests for five survivors
(``r42_strip_timing.rst``), R43 timing restructures that keep function,
and the strip laid out on them (``r43_restructures.rst``).

WNS is setup slack at ss_100C_1v60 with ideal clocks, 5% derate and 0.4 ns
uncertainty. The R01 depth-16 run was placed by a timing-driven global
placement only. Hold is before the clock tree. Overflow is the total of the
global route estimate after placement, with its usage in parentheses.

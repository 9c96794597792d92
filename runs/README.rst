Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
setup uncertainty of each clock; WNS and TNS are for setup, hold is the worst
hold slack. Placement figures use placement parasitics, later stages the
router's extraction. The records below the table give the cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells placed
     - area (um2)
   * - r01_depth8_standin
     - 3a1cf15..d4660d0
     - routed, ECO, GDS
     - -5.42
     - -6.75
     - +0.057
     - 0
     - 0
     - 45,428
     - 1,325,000 (synthesized)
   * - r02_depth4_placed
     - 71e301a
     - detailed placement
     - -3.854
     - -1067.1
     - -0.523
     - not routed
     - not routed
     - see record
     - 1,163,247 (synthesized)
   * - r03_first_signoff
     - 2d25e27
     - whole sign-off
     - -5.497 (dram_rd_en); -0.071 otherwise
     - -5.57
     - -0.016 (shift)
     - 0
     - 0
     - 52,257 (older layout) / see r05
     - 884,330 cells + 559,083 SRAMs
   * - r04_second_signoff
     - 5421627
     - whole sign-off, stopped in DRC
     - -5.279 (dram_rd_en)
     - -5.28
     - +0.025
     - 0
     - not reached
     - 44,819
     - 879,051 cells + 559,083 SRAMs
   * - r05_third_signoff
     - 5c1e7a7
     - whole sign-off, 27 of 28 checks
     - -5.279 (dram_rd_en); -2.49 shift setup
     - -5.28 func
     - +0.025
     - 0
     - 0
     - 44,819
     - 879,051 cells + 559,083 SRAMs
   * - r06_shift_timing
     - 93253a9
     - timing only, same layout
     - -5.279 (dram_rd_en); shift +0.647
     - -5.28
     - +0.025
     - 0
     - 0 (r05)
     - 44,819
     - as r05

   * - trials x1 to x8
     - working tree, 1d2e4eb to 4d03819
     - routed; timing, clocks and electrical sign-off only
     - see record r07
     - 0
     - see record r07
     - 0
     - not run
     - 44,415 to 45,728
     - see record r07
   * - r07 attempts
     - e199d5d, 300c2c1
     - whole sign-off, stopped
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - see record r07
     - see record r07
   * - r07_closure
     - 4d03819
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.227 (output setup, dram_ba[0]); +0.650 register paths
     - 0
     - +0.070 (shift); +0.079 func
     - 0
     - 0
     - 44,908
     - 876,750 cells + 559,083 SRAMs
   * - r08 t2
     - d85b861 (before the APB region)
     - global route failed: 1,393 nets across the bottom band's edge against 869 tracks
     - not reached
     - not reached
     - not reached
     - yes
     - not reached
     - not counted
     - see record r08
   * - r08 t4
     - merged gated RTL, before 258142d
     - routed; flow's own timing only
     - +0.352 (flow, after the ECO)
     - 0
     - +0.078 (flow)
     - 0
     - not run
     - 39,134 (2,353 hold cells)
     - see record r08
   * - r08 t5 to t7
     - 4080470
     - routed; sign-off --only slack, electrical, parasitics, power, clocks (t5 to t7), equiv, structure, crossings (t6); own checks (t7)
     - +0.169 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - not run
     - 37,206
     - see record r08; own clocks check fails, clk_core skew 0.995 ns
   * - r08 t8 to t16
     - working trees on 4080470, flow of d3d95e7 (t16)
     - routed; sign-off --only slack, electrical, parasitics, clocks (t8, t13, t15, t16), power (t15, t16), equiv, structure, crossings (t13); own clocks check (t8, t13, t15, t16)
     - +0.248 (sign-off, t16)
     - 0
     - +0.061 (sign-off, t16)
     - 0
     - not run
     - 37,477 (t16)
     - see record r08; own clocks check passes on t16, clk_core skew 0.545 ns
   * - r09_release_1_1_signoff
     - d1effc4 (attempt a), 3d6c1c5 (signing run b)
     - whole sign-off with --record, own checks and views; then --release on the same build
     - +0.348
     - 0
     - +0.080 (shift, fast)
     - 0
     - 0
     - 37,477
     - 845,282 cells + 559,083 SRAMs
   * - r10_strobe_balance_trial
     - d68f740 with the read strobe balance on (t1); and clk_mem's gates balanced (t2, not committed)
     - routed; sign-off --only parasitics, slack, clocks, electrical; own clocks, lanes, read window
     - +0.388 (t1), +0.283 (t2)
     - 0
     - +0.056 (t1), +0.057 (t2)
     - 0
     - not run
     - not counted
     - see record r10; t1 strobe skew 0.099 ns, clk_mem skew 0.463 ns; t2 clk_mem skew 0.515 ns fails; neither adopted
   * - r11 trials t1 to t4 (in record r11)
     - before 5cf9b06 to 43b88f0
     - ECO layout; sign-off of the ECO, whole (t2) or --only (t3); t4 stopped in release 1.1's sign-off
     - +0.348 (t2, t3)
     - 0
     - +0.080 (t2, t3)
     - 0
     - 0
     - 37,947 (t2)
     - not counted; t1 name clash of a gate and its net; t2 electrical fails (315 fF, fanout 9); t3 views fail on spare outputs; t4 15 bench runs refused
   * - r11_release_1_2_signoff
     - ad338ed
     - release 1.1 rebuilt, functional ECO, GDS, sign-off of both configurations
     - +0.348
     - 0
     - +0.080 (shift, fast)
     - 0
     - 0
     - 37,947 (440 of them spare and tie cells)
     - 851,511 cells + 559,083 SRAMs
   * - r12 (in record r11)
     - 01ad686
     - sign-off --only design, bench, coverage, mutants of the ECO configuration
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - mutants 27/30 and 18/20, the single-slice survivor 97 of r11 killed by the 32-slot sweep
   * - r13 trial t1 (in record r13)
     - before a224f75, not committed
     - metal ECO layout, GDS; whole sign-off of release 1.3; own checks, views
     - +0.348
     - 0
     - +0.080 (shift, fast)
     - 0
     - 0
     - 37,948 (9 spares rewired, none added)
     - not counted; frozen fails on except names that match no change, record not yet written
   * - r13 proof runs (in record r13)
     - proof/ before c2c30fe, not committed as run
     - the read return proof, PDR and k-induction, each at most 20 minutes; the protocol checker in the twelve bench runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - undecided: PDR time-outs, induction step fails on an unreached state; early_expiry no counterexample in 600 s; checker 12 of 12 pass, fails on refresh_read_done
   * - r13_release_1_3_signoff
     - 1c53cae
     - releases 1.1 and 1.2 rebuilt, metal-only ECO, GDS, sign-off of release 1.3
     - +0.348
     - 0
     - +0.080 (shift, fast)
     - 0
     - 0
     - 37,948 (9 spares rewired, none added)
     - 851,511 cells + 559,083 SRAMs

   * - r14 trial t1 (in record r14)
     - d6973b4
     - 160 MHz grade baseline, through the tree (estimates)
     - -0.565
     - -72.0
     - +0.096
     - not routed
     - not routed
     - not counted
     - all 267 violating endpoints after the tree are SRAM reads; clock root in an SRAM column, every clock 0.6 ns late
   * - r14 trial t2 (in record r14)
     - 79cdf69
     - tree at 8 threads, route and ECO at 4 threads in a scratch folder; sign-off slack and clocks
     - +0.099
     - 0
     - +0.067
     - 0
     - 0 (router; sign-off DRC not run)
     - not counted
     - slack and clocks PASS; own clocks fail: clk_core skew 0.733, clk_mem skew 0.663, lanes 5 and 8
   * - r14 trial t3 (in record r14)
     - 79cdf69 and the gate lookup fix, not committed
     - routed, ECO, GDS; sign-off without the clock-tree judgement
     - +0.204 (flow's extraction)
     - 0
     - +0.013 (flow's extraction)
     - 0
     - 0
     - 37,995
     - capture gates overshoot the latest register, spread 0.678 ns on the nominal extraction
   * - r14 trial t4 (in record r14)
     - a7b5f6d
     - whole make signoff from a clean checkout, stopped after the slack check
     - -0.118
     - -2.0
     - -0.021 (fast, client 2 SRAM input)
     - 0
     - not run
     - not counted
     - merge SRAM reads miss with 0.25 ns of lead; the views step failed on release 1.0's abstract build
   * - r14_release_2_0_signoff
     - 2a8e46d
     - release 1.1 rebuilt, 160 MHz grade to GDS, sign-off of release 2.0
     - +0.151
     - 0
     - +0.070 (shift, fast)
     - 0
     - 0
     - 38,687 (320 spares and 120 ties in 40 clusters)
     - 855,548 cells + 559,083 SRAMs

   * - r15 trials t5 to t8 (in record r15)
     - 787a0fa, 61cd2ee, fbbc419
     - tree, route and ECO at 8 threads on r14's placed database; sign-off slack and clocks, own clock and lane checks on each routed layout
     - +0.176 (t5), +0.069 (t7), +0.089 (t8)
     - 0
     - +0.054 (t5), +0.022 (t7), +0.086 (t8)
     - 0
     - 0 (router)
     - 37,779 (t5), 37,738 (t6) by a scratch count; t8 is r15's layout, 38,042
     - own clocks: t5 clk_core 0.617, clk_mem 0.579; t6 clk_core 0.864; t7 clk_mem 0.582 (0.820 in shift); t8 pass (0.506, 0.465, lanes 0.944)
   * - r15_release_2_0_closure
     - fbbc419
     - release 1.1 rebuilt, 160 MHz grade to GDS, sign-off of release 2.0
     - +0.089
     - 0
     - +0.086 (shift, fast)
     - 0
     - 0
     - 38,042 (320 spares and 120 ties in 40 clusters)
     - 853,220 cells + 559,083 SRAMs
   * - r16_release_3_0_signoff
     - 0de2524
     - release 1.1 rebuilt, release 3.0 (six 64x64 SRAMs) to GDS, sign-off: FAIL (clocks, electrical, drc)
     - +0.292
     - 0
     - +0.058 (shift, fast)
     - 0
     - 8 (M1.e)
     - 37,993 (320 spares and 120 ties in 40 clusters)
     - 854,918 cells + 302,935 SRAMs
   * - r17 (in record r16)
     - acef943
     - release 3.0 signing run, stopped during the tree step for the next fix
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r18 (in record r16)
     - 9fb144b
     - release 1.1 rebuilt, release 3.0 to GDS, sign-off: FAIL (drc); own clock check still running at the stop
     - +0.301
     - 0
     - +0.057 (shift, fast)
     - 0
     - 11 (M1.e)
     - 37,592 (320 spares and 120 ties in 40 clusters)
     - not recorded
   * - t140 (in record r19)
     - 385c40b
     - release 1.3's RTL through the 160 MHz grade's flow at 7.142 ns to GDS, timing group of the sign-off command: passed
     - +0.262
     - 0
     - +0.044 (fast)
     - 0
     - not run
     - not recorded
     - not recorded
   * - f1 (in record r19)
     - 1d0a79b
     - release 1.4 to GDS, window copies bounded to 0.7 ns
     - -0.421 (router's extraction)
     - -15.9
     - +0.058
     - 0
     - not run
     - not recorded
     - not recorded
   * - f2 (in record r19)
     - 1d0a79b with the 1.2 ns bound of 8925f79
     - release 1.4 to GDS, whole sign-off as a trial: FAIL (equiv, rtl, gatesim, exceptions, power, ir, goals)
     - +0.008
     - 0
     - +0.081
     - 0
     - 0
     - 38,625
     - 869,460 cells + 559,083 SRAMs
   * - g21 (in record r19)
     - 1d0a79b
     - release 2.1 (release 1.4's RTL at 6.25 ns) to GDS and views
     - -0.614 (18 SRAM reads)
     - -8.2 (global route)
     - +0.080
     - 0
     - not run
     - not recorded
     - not recorded
   * - r19_release_1_4_signoff
     - 8925f79
     - release 1.4 to GDS, make signoff: FAIL (slack, goals); own clock check failed
     - -0.003
     - -0.003
     - +0.083 (fast)
     - 0
     - 0
     - 38,610 (320 spares and 120 ties in 40 clusters)
     - 870,522 cells + 559,083 SRAMs
   * - f6 (in record r20)
     - b9335d3
     - release 1.4 with the window OR kept, to GDS; ECO stage's own steps
     - -0.550 (a reset path after the ECO); +0.054 on the window copies
     - -0.55
     - +0.087
     - 0
     - not run
     - 38,909 (count of the final DEF)
     - not recorded
   * - f6e2 (in record r20)
     - da3bc4e on f6's routed database
     - routed repair and capacitance round; slack, electrical and placement checks of the sign-off command: slack passed, fanout failed on one tree net
     - +0.072
     - 0
     - +0.070
     - 0
     - not run
     - 38,506 (count of the final DEF)
     - not recorded
   * - r20_release_1_4_closure
     - 1c9f41e
     - release 1.4 to GDS, make signoff: PASS; own clock check failed
     - +0.016
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 38,009 (320 spares and 120 ties in 40 clusters)
     - 867,396 cells + 559,083 SRAMs
   * - f9 to f13 (in record r21)
     - 47aa553..a7c9c51
     - layouts of release 1.4's clock fixes and mended RTL
     - see record
     - see record
     - see record
     - 0
     - not checked
     - 38,217 (f11), 38,159 (f12)
     - see record
   * - r21_release_1_4_mends
     - c293c35
     - release 1.4 to GDS, make signoff: PASS; own checks failed (shift clk_mem skew, window race)
     - +0.048
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 38,159 (320 spares and 120 ties in 40 clusters)
     - 870,878 cells + 559,083 SRAMs

   * - f14a to f14e (in record r22)
     - d888d55 (f14e)
     - clock ECO trials on f12's routed database (ECO stage alone)
     - see record
     - see record
     - see record
     - 0
     - not checked
     - 38,158 (f14e)
     - see record
   * - r22_release_1_4_clock_eco
     - d888d55
     - release 1.4 to GDS, make signoff: PASS; own checks 9 of 9
     - +0.048
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 38,158 (320 spares and 120 ties in 40 clusters)
     - 870,939 cells + 559,083 SRAMs
   * - r23 (in record r22)
     - e22fd2c
     - release 1.4's layout f14e with the strobe run's tail-mark case, make signoff: PASS; own checks 9 of 9; mutants 90%
     - +0.048
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 38,158 (320 spares and 120 ties in 40 clusters)
     - 870,939 cells + 559,083 SRAMs
   * - n1 to n4 (in record r24)
     - b3ab36e to 169d8b6
     - release 1.4 from the mended RTL to GDS, then the ECO stage alone three times
     - +0.012 (n3, n4)
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 38,073
     - 869,381 cells + 559,083 SRAMs
   * - r24_release_1_4_writeback_windows
     - 169d8b6
     - release 1.4 (layout n4), make signoff: FAIL on mutants alone (83.3%); own checks 10 of 10
     - +0.012
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 38,073 (320 spares and 120 ties in 40 clusters)
     - 869,381 cells + 559,083 SRAMs
   * - r25_release_1_4_apb_reset_sticky
     - 743089c
     - release 1.4 (layout n4 rebuilt, same figures as r24) with test=reset_apb's sticky-bit case, make signoff: FAIL on mutants alone (83.3%); own checks 10 of 10; test faults 15 of 15
     - +0.012
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 38,073 (320 spares and 120 ties in 40 clusters)
     - 869,381 cells + 559,083 SRAMs
   * - fault clone (in record r25)
     - 752b993 with one RTL line changed
     - make ci-signoff with the fault-clear request set by the APB reset: FAIL (bench, coverage on test=reset_apb), as intended
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r26_release_1_4_copy_wait
     - 1525421
     - release 1.4's copy engine mended, bench and fault only: make fixes-bench 12 of 12, slot use 100%; old copy put back fails test=rmw (30 errors); no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r27_release_1_4_copy_engine_layout
     - efe90c6
     - release 1.4 with the copy engine, layout n5 from synthesis, make signoff: FAIL on slack (lane 8 window copies), goals (placed cells) and mutants (83.3%); own checks fail clk_mem skew 0.701 ns; test faults 13 of 16
     - -0.058
     - -0.212
     - +0.025 (fast)
     - 0
     - 0
     - 39,129 (320 spares and 120 ties in 40 clusters)
     - 895,102 cells + 559,083 SRAMs

Records
-------

.. toctree::

   r01_depth8_standin
   r02_depth4_placed
   r03_first_signoff
   r04_r06_signoff
   r07_closure
   r08_release_1_1_trials
   r09_release_1_1_signoff
   r10_strobe_balance_trial
   r11_release_1_2_signoff
   r13_release_1_3_signoff
   r14_release_2_0_signoff
   r15_release_2_0_closure
   r16_release_3_0_signoff
   r19_release_1_4_signoff
   r20_release_1_4_closure
   r21_release_1_4_mends
   r22_release_1_4_clock_eco
   r24_release_1_4_writeback_windows
   r25_release_1_4_apb_reset_sticky
   r26_release_1_4_copy_wait
   r27_release_1_4_copy_engine_layout

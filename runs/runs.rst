Runs of weaver_tldl
===================

Each row is one full-size run. Slack is the worst over all clocks at the
slow corner unless the record says otherwise. "n/r" means the stage does not
report the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - 1
     - aba4881
     - synthesis
     - -109.7 (680 ps aim)
     - -37,147
     - n/r
     - n/r
     - n/r
     - 17,130
     - ``r01_first_synthesis.rst``
   * - 2
     - 468cdba
     - placement
     - -6.8
     - -7.3
     - n/r (ideal clocks)
     - n/r
     - n/r
     - 19,047
     - ``r02_placement.rst``
   * - 3
     - 12147ba
     - clock trees
     - see run 4
     - see run 4
     - see run 4
     - n/r
     - n/r
     - see run 4
     - ``r03_clock_trees.rst``
   * - 4
     - 12147ba
     - detailed routing and ECO
     - +19.5
     - 0
     - +9.0 (FF)
     - 0 over 100%
     - 0
     - 19,562
     - ``r04_routing.rst``
   * - 5
     - 3c56516
     - whole sign-off
     - +65.9
     - 0
     - +9.8
     - n/r
     - 31 (M6.W.2)
     - 19,483
     - ``r05_first_signoff.rst``
   * - 6
     - 987f874
     - whole sign-off, SIGNOFF PASS
     - +28.6
     - 0
     - +9.0
     - 0 over 100%
     - 0
     - 19,561
     - ``r06_signoff_pass.rst``
   * - 7
     - 310a2ef
     - macro supply grids, detailed routing and ``ir,drc,grid,routing``
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - ``r07_macro_grid.rst``
   * - 8
     - 89556a5
     - whole sign-off and release run, SIGNOFF PASS both
     - +27.1
     - 0
     - +9.5
     - 208 tracks at global route, 0 after detailed routing
     - 0
     - 19,647
     - ``r08_release.rst``
   * - 9
     - 9f1cd6c
     - three supply grids fed from the bumps, detailed routing and ``ir,drc,grid,routing``
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - ``r09_bump_mesh.rst``
   * - 10
     - 6963b2c
     - whole sign-off and release run, release 1.1
     - +33.1
     - 0
     - +7.3
     - 225 tracks at global route, 0 after detailed routing
     - 0
     - 19,658
     - ``r10_release.rst``
   * - 11
     - 79b1bd2
     - crossing runs with synchronizer delay injected, RTL simulation
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r11_injection.rst``
   * - 12
     - 79b1bd2
     - whole sign-off and release run, release 1.2 (layout of run 10)
     - +33.1
     - 0
     - +7.3
     - 225 tracks at global route, 0 after detailed routing
     - 0
     - 19,658
     - ``r12_release.rst``
   * - 13
     - 56d8424
     - speed grade at 666.7 ps: threshold swaps on run 12's route stage,
       routed ECO, whole sign-off and release run
     - +13.8
     - 0
     - +7.3
     - n/r (no new global route; hold buffers routed incrementally)
     - 0
     - 19,658
     - ``r13_speed_grade.rst``
   * - 14
     - 1b432dc
     - released block rebuilt from a clean checkout after the grade's
       changes, whole sign-off (layout of run 10)
     - +33.1
     - 0
     - +7.3
     - 225 tracks at global route, 0 after detailed routing
     - 0
     - 19,658
     - ``r14_release.rst``
   * - 15
     - not kept
     - 107 clock gates with the deskew words, routed; power only
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r15_clock_gating.rst``
   * - 16
     - not kept
     - 11 core_clk gates, taps on trunk nets, routed; power only
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r15_clock_gating.rst``
   * - 17
     - not kept
     - 21 gates with the queue heads, routed; power only
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r15_clock_gating.rst``
   * - 18
     - f1f40a3
     - 15 core_clk gates, whole sign-off and release run; rebuilt byte for byte
       from a clean clone of f1f40a3
     - +24.0
     - 0
     - +9.7
     - n/r
     - 0
     - 19,490
     - ``r15_clock_gating.rst``
   * - 19
     - f1f40a3
     - speed grade at 666.7 ps on run 18: threshold swaps, routed ECO, whole
       sign-off and release run
     - +11.8
     - 0
     - +10.4
     - n/r
     - 0
     - 19,490
     - ``r15_clock_gating.rst``
   * - 20
     - b2430a9
     - release 1.4 rebuilt from a clean clone, 1.35 GHz block, whole sign-off
       (layout of run 18, byte for byte)
     - +24.0
     - 0
     - +9.7
     - n/r
     - 0
     - 19,490
     - ``r15_clock_gating.rst``
   * - 21
     - b2430a9
     - release 1.4 rebuilt from a clean clone, 1.5 GHz grade, whole sign-off
       (layout of run 19, byte for byte)
     - +11.8
     - 0
     - +10.4
     - n/r
     - 0
     - 19,490
     - ``r15_clock_gating.rst``
   * - 22
     - 93ce47b
     - release 1.5's RTL: new layout from synthesis, routed ECO, whole
       sign-off
     - +17.9
     - 0
     - +10.6
     - n/r
     - 0
     - 19,466
     - ``r16_functional_defects.rst``
   * - 23
     - 93ce47b
     - speed grade at 666.7 ps on run 22: threshold swaps, routed ECO,
       whole sign-off
     - +12.9
     - 0
     - +10.8
     - n/r
     - 0
     - 19,465
     - ``r16_functional_defects.rst``
   * - 24
     - 6582875
     - release 1.6's RTL: new layout from synthesis, routed ECO with one
       clock branch buffered, whole sign-off
     - +20.4
     - 0
     - +9.8
     - n/r
     - 0
     - 19,536
     - ``r17_duplicate_128.rst``
   * - 25
     - 6582875
     - speed grade at 666.7 ps on run 24: threshold swaps, routed ECO,
       whole sign-off
     - +14.4
     - 0
     - +9.8
     - n/r
     - 0
     - 19,545
     - ``r17_duplicate_128.rst``

Runs
====

Each row is one flow run that decided something. Slack is func mode at slow_1p08V_125C
unless a record says otherwise; area is the standard-cell area (SRAMs and pads aside).

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2
     - record
   * - P1
     - commit a0dcac7
     - detailed placement
     - -0.162
     - -0.345
     - not timed
     - 0
     - not routed
     - 621,209
     - ``p1_p2_placement.rst``
   * - P2
     - RTL of 625731e, flow of 08ef7de
     - detailed placement
     - +0.076
     - 0.000
     - not timed
     - not run
     - not routed
     - 633,093
     - ``p1_p2_placement.rst``
   * - F1
     - placed P1 database, stage scripts of 67d36c7
     - GDS
     - -0.118
     - -0.118
     - -0.272
     - 0
     - 0 (router)
     - not measured
     - ``f1_first_full_pass.rst``
   * - E1
     - F1 routed database, ECO of 1d936cb, fill of 7c89713
     - GDS
     - +0.106
     - 0.000
     - +0.065
     - 0
     - 0 (router)
     - not measured
     - ``e1_eco_and_fill.rst``
   * - S1
     - clean clone, flow of 1d936cb, GDS of 7c89713
     - sign-off (FAIL)
     - -0.790
     - -0.790
     - +0.039
     - 0
     - 0 (router and kit deck)
     - 764,545
     - ``s1_signoff.rst``
   * - D1
     - working build, flow of 664e0cd
     - GDS (sign-off of timing, routing and LVS only)
     - -0.982
     - -9.867
     - met
     - 0
     - 0 (router)
     - not measured
     - ``c1_closure.rst``
   * - S2
     - clean clone, flow of 4667501 (ECO of b0b0194), constraints of 039cdd3
     - sign-off (FAIL)
     - +0.190
     - 0.000
     - +0.030
     - 0
     - 0 (router and kit deck)
     - 773,163
     - ``s2_signoff.rst``, ``c1_closure.rst``, ``s2_virus.rst``
   * - S3
     - clean clone, flow of 0a5b930 (ECO of 73c9749)
     - GDS (sign-off of slack, electrical and clocks only)
     - +0.281
     - 0.000
     - +0.026
     - 0
     - 0 (router)
     - not measured
     - ``s3_run.rst``, ``c2_closure.rst``
   * - S4
     - S3's stages to detailed routing, ECO to views of 96b7754
     - sign-off (PASS in the record run; the release run gave no verdict)
     - +0.281
     - 0.000
     - +0.026
     - 0
     - 0 (router and kit deck)
     - 773,479
     - ``s4_signoff.rst``, ``c2_closure.rst``, ``s4_virus.rst``
   * - S5
     - empty build folder, fresh checkout of 1bda793 (flow of 96b7754)
     - sign-off (``make signoff`` PASS; release run PASS)
     - +0.281
     - 0.000
     - +0.026
     - 0
     - 0 (router and kit deck)
     - 773,479
     - ``s5_release.rst``
   * - T1
     - S5's scan-stage database, first draft of the tree script
     - global route
     - +0.314
     - 0.000
     - -0.074
     - 0
     - not routed
     - 700,237
     - ``t1_clock_tree.rst``
   * - T2
     - T1 with buffer 16 SRAM taps
     - clock tree (tap report only)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not measured
     - ``t1_clock_tree.rst``
   * - T3
     - T1 with refitted SRAM taps, trunks on Metal4 and Metal5
     - global route
     - +0.313
     - 0.000
     - +0.046
     - 0
     - not routed
     - 700,524
     - ``t1_clock_tree.rst``
   * - T4
     - T3 with trunk RC and clock-pin slew sizing
     - global route
     - +0.307
     - 0.000
     - -0.194
     - 0
     - not routed
     - 697,621
     - ``t1_clock_tree.rst``
   * - T5
     - T4 with two-stage SRAM taps and leaf buffers for far sinks
     - global route
     - +0.311
     - 0.000
     - +0.050
     - 0
     - not routed
     - 696,044
     - ``t1_clock_tree.rst``
   * - T6
     - flow of e4aeefb
     - clock tree
     - +0.560
     - 0.000
     - +0.047
     - not run
     - not routed
     - not measured
     - ``t1_clock_tree.rst``
   * - S6
     - S5's stages to scan, clean clone of e4aeefb
     - ECO (stopped: routed clock pins over 150 ps at the typical corner)
     - +0.322 (global route)
     - 0.000
     - +0.051 (global route)
     - 0
     - 0 (router)
     - not measured
     - ``t1_clock_tree.rst``
   * - T7
     - flow of 2422fab
     - clock tree
     - +0.612
     - 0.000
     - +0.047
     - not run
     - not routed
     - not measured
     - ``t1_clock_tree.rst``
   * - S7
     - S5's stages to scan, clean clone of 2422fab
     - sign-off (``make signoff --record`` FAIL on one clock fanout; own scripts pass)
     - +0.300
     - 0.000
     - +0.061
     - 0
     - 0 (router and kit deck)
     - 700,286
     - ``s8_release.rst``, ``t1_clock_tree.rst``
   * - S8
     - S7's stages to the ECO, clean clone of a123b1a (clock ECO)
     - release run (``SIGNOFF PASS``; own scripts pass)
     - +0.300
     - 0.000
     - +0.061
     - 0
     - 0 (router and kit deck)
     - 700,331
     - ``s8_release.rst``
   * - H1
     - S8's routed database, ECO scripts before 5b7fd87 (function only)
     - ECO route, stopped with 2 shorts against a clock trunk
     - not timed
     - not timed
     - not timed
     - 0
     - 2 (router)
     - not measured
     - ``s9_clipped.rst``
   * - H2
     - as H1, with clock-wire blockages and spare islands
     - ECO tie route, stopped after one iteration (1,089 violations)
     - not timed
     - not timed
     - not timed
     - 0
     - 1,089 (router)
     - not measured
     - ``s9_clipped.rst``
   * - H3
     - as H2, with released held nets in the tie passes
     - ECO route (0 violations), repair checks FAIL (antennas, tie layers)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not measured
     - ``s9_clipped.rst``
   * - S9
     - S8's stages, ECO of 110c2e4 (release 1.2)
     - sign-off (``make clipped_signoff --record`` PASS; own scripts pass)
     - +0.302
     - 0.000
     - +0.059
     - 0
     - 0 (router and kit deck)
     - 715,371
     - ``s9_clipped.rst``
   * - S10
     - S9's layout
     - release run (``SIGNOFF PASS``, 31 checks)
     - +0.302
     - 0.000
     - +0.059
     - 0
     - 0 (router and kit deck)
     - 715,371
     - ``s9_clipped.rst``
   * - S11
     - clean clone of a9b8669, empty build (release 1.2 with the scan-enable buffer)
     - release run (``make clipped_signoff --release`` PASS, 30 checks; own scripts pass)
     - +0.301
     - 0.000
     - +0.060
     - 0
     - 0 (router and kit deck)
     - 715,385
     - ``s11_clean.rst``
   * - S12
     - S11's layout, checkout at c6c00ea
     - release run (``SIGNOFF PASS``, 31 checks, lock and record among them)
     - +0.301
     - 0.000
     - +0.060
     - 0
     - 0 (router and kit deck)
     - 715,385
     - ``s11_clean.rst``
   * - S13
     - clean clone of 3705b2c, empty build, pulled to ebdebce for release 1.3
     - record run of release 1.3 (``make linkfix_signoff --record`` PASS, 29 checks; own scripts pass)
     - +0.301
     - 0.000
     - +0.062
     - 0
     - 0 (router and kit deck)
     - 715,385
     - ``s13_linkfix.rst``
   * - S14
     - S13's layout, checkout at 84bab07
     - release run (``SIGNOFF PASS``, 31 checks, lock and record among them)
     - +0.301
     - 0.000
     - +0.062
     - 0
     - 0 (router and kit deck)
     - 715,385
     - ``s13_linkfix.rst``
   * - S15
     - working checkout at 44df653, S13's releases 1.1 to 1.3
     - record run of release 1.4 (``make burstcap_signoff --record`` PASS, 30 checks, lock among them; own scripts pass)
     - +0.301
     - 0.000
     - +0.062
     - 0
     - 0 (router and kit deck)
     - 716,634
     - ``s15_burstcap.rst``
   * - S16
     - S15's layout, checkout at c6cf0b2
     - release run (``SIGNOFF PASS``, 31 checks, lock and record among them)
     - +0.301
     - 0.000
     - +0.062
     - 0
     - 0 (router and kit deck)
     - 716,634
     - ``s15_burstcap.rst``
   * - S17
     - checkout laid anew at 790a2eb, empty build folder (core ring 5 um apart)
     - record run of release 1.4 in a second checkout (``SIGNOFF PASS``, 30 checks; own scripts pass; record not committed)
     - +0.371
     - 0.000
     - +0.071
     - 0
     - 0 (router, kit deck and own deck)
     - 716,750
     - ``s17_ring.rst``
   * - S18
     - S17's layout, checkout at 790a2eb
     - release run (``SIGNOFF PASS``, 31 checks, lock and record among them)
     - +0.371
     - 0.000
     - +0.071
     - 0
     - 0 (router, kit deck and own deck)
     - 716,750
     - ``s17_ring.rst``

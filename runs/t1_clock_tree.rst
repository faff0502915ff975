T1 to T7: clock trees of release 1.1
=====================================

Release 1.0 (run S5) drew 38.6 mW of its 150.7 mW in the clock network at the virus load.
We read why from the tree stage of S5, then rebuilt the trees at that stage seven times on
S5's scan-stitched placement (``4_3_scan.odb``, unchanged), each run judged at the tree
stage and at global route before any detailed route. Every run used 7 threads.

Why release 1.0's trees cost so much
------------------------------------

The tree builder's own lines from the S5 tree stage (``logs/cts.log``)::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
    [INFO CTS-0019]  Total number of sinks after clustering: 330.
    [INFO CTS-0102]  Path depth 16 - 17                    (u_core.pipe_clk)
    [INFO CTS-0101]  Average sink wire length 2538.82 um   (u_core.pipe_clk)
    [INFO CTS-0207]  Dummy loads inserted 318              (u_core.pipe_clk)
    [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
    [INFO RSZ-0048] Inserted 532 buffers in 165 nets.

- Without ``-sink_clustering_buffer`` the builder takes the root buffer as the leaf
  buffer, so every leaf was a buffer 16 (17 fF of input) for at most eight flops of 2.9 fF.
  With ``-distance_between_buffers`` it builds the levels from the characterization
  buffer, the largest in the list, so every level was a buffer 16 as well.
- The wire model was the platform's clock RC (2.49 ohm/um, 0.145 fF/um), a mix of Metal2 to
  Metal5, on clock layers Metal2 to Metal5.
- A buffer every 100 um gave paths 15 to 17 buffers deep on the ``clk`` and pipeline
  trees, and the builder balanced them with 647 dummy loads.
- Each clock gate got a chip-wide tree of its own. The pipeline gate, one cell for 2,254
  registers in every region, had an average sink wire of 2.5 mm.
- ``repair_clock_nets -max_wire_length 200`` then cut every clock net longer than 200 um,
  against the 1,471 um that the wire's RC allows, and added 532 repeaters.

``scripts/clock_report.tcl`` on the S5 layout with the sign-off's instance power (38.585
mW by root, the sign-off's own figure to the last digit)::

    root          cells   internal  switching      total
    clk             906      8.927      5.029     13.957
    pipeline       1259     12.520      6.073     18.594
    other gates     165      0.024      0.010      0.034
    rx_clk          379      3.921      1.963      5.884
    spi_sclk         54      0.074      0.042      0.116
    total          2763     25.466     13.117     38.585

    root           buf_1   buf_2   buf_4   buf_8  buf_16 inverters  delay  dummy   leaf repeaters  depth
    total              1     149      36     394    1702       471      3    654   1013       539     33

The report counts as dummy loads the 647 cells with no output net and 7 repair buffers
whose net has no load. Clock wire was 306 mm, 64% of it on Metal2 and Metal3.

The runs
--------

Power is the tree-stage estimate of ``scripts/power_estimate.tcl``: typical views,
placement parasitics and S5's sign-off activity, with every new clock-tree pin taking the
activity of its driver. On S5's own tree stage it reads 37.3 mW for the clock network, so
it tracks the sign-off's 38.6 mW closely. Slack is after the tree stage's repair and after
global route's repair, slow and fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SRAM lead ns
     - clock mW (chip)
     - tree stage setup / hold ns
     - global route setup / hold ns
   * - S5
     - release 1.0
     - 1.08 to 1.32
     - 37.3 (148.6)
     - +0.147 / +0.038
     - +0.219 / -0.114
   * - T1
     - leaves buffer 4, levels buffer 8 every 300 um, no dummy loads, no 200 um repair,
       pipeline gate cloned for eight clusters, leaves moved back onto their registers
     - 0.60 to 1.04
     - 13.2 (124.3)
     - +0.593 / +0.027
     - +0.314 / -0.074
   * - T2
     - SRAM taps buffer 16 at the SRAM
     - 0.55 to 0.99
     - not estimated
     - not judged
     - not run
   * - T3
     - SRAM taps picked again with a measured tap-to-SRAM delay, trunk layers Metal4 and
       Metal5
     - 0.88 to 1.07
     - not estimated
     - +0.593 / +0.037
     - +0.313 / +0.046
   * - T4
     - clock RC of Metal4 and Metal5 for the trunk nets, slow clock pins get larger drivers
     - 0.88 to 1.07
     - not estimated
     - +0.518 / +0.036
     - +0.307 / -0.194
   * - T5
     - SRAM taps as a buffer 16 beside the tree and a buffer 8 at the SRAM, far sinks get a
       leaf buffer of their own
     - 0.89 to 1.06
     - 13.5 (124.7)
     - +0.481 / +0.047
     - +0.311 / +0.050
   * - T6
     - unloaded tree buffers removed, slew threshold 0.16 ns at the slow corner
     - 0.89 to 1.06
     - not estimated
     - +0.560 / +0.047
     - +0.322 / +0.051 (run S6)
   * - T7
     - a clock pin more than 250 um from its driver gets a leaf buffer beside it, port
       branches aside
     - 0.89 to 1.06
     - not estimated
     - +0.612 / +0.047
     - +0.277 / -0.135 (run S7, closed by its ECO)

T1 already took the clock network from 37.3 to 13.2 mW. The pipeline's eight clone trees
are 4 levels deep against 17, and the ``clk`` mean arrival at the slow corner fell from
4.1 ns to about 2.9 ns. What remained was to keep release 1.0's arrivals and slews:

- The shorter tree reached the north SRAM row late, so T1 gave FB0, FB1 and LB0 only 0.6
  to 0.75 ns of the 1.0 ns lead. A buffer 16 at the SRAM (T2) made it worse, because the
  tap's wire was then driven by the tree buffer. T3 fitted the tap-to-SRAM delay of the
  first picks (0.07 ns + 0.25 ns/mm) and picked again, which brought every lead to 0.88
  ns or more. FB0 sits 0.8 mm from the root and stays the shortest.
- Sign-off holds clock pins to 150 ps at the typical corner. On T1 a typical-corner check
  of every clock pin found 12 above it, most of them clock gates hung on distant taps. With
  the trunk nets modelled on Metal4 and Metal5, as they are routed, T4 still had 8: six
  SRAM clock pins at up to 0.70 ns, ``spi_miso_reg`` (840 um from its tree buffer) and a
  BIST collar register. The SRAM clock pins count as register clocks, so their nets are
  leaf nets that the router may put on Metal2 and Metal3. T5 drives the long wire from a
  buffer 16 beside the tree buffer, on a trunk net, and puts a buffer 8 at the SRAM. T5 had no clock pin above 0.145 ns at
  the typical corner, and T6 lowered the sizing threshold to keep a margin.
- T4's fast-corner hold after global route (-0.194 ns) was gone in T5 (+0.050 ns) and the
  tree stage's hold repair added 198 buffers against 390 in S5.

Global route found no overflow in any run. T6 differs from T5 only in the two clean-ups
and is the tree of run S6, a clean clone of commit e4aeefb. S6 routed with no violation
(19 minutes), and a typical-corner check of its routed database with the extracted SPEF
of its ECO stage found four clock pins over 150 ps::

    0.240 pipe_clock_gate_5/CLK
    0.172 u_core.g_collar[2].u_collar.fail_reg/CLK
    0.171 u_core.g_collar[0].u_collar.fail_reg/CLK
    0.154 pipe_clock_gate_1/CLK

Each hangs on a buffer 16 600 to 840 um away, on up to 1.8 mm of Metal4 and Metal5, which
the placement estimate had read under 0.15 ns. We stopped S6 in its ECO stage and gave
every clock pin more than 250 um from its driver a leaf buffer beside it (T7, 19 leaves:
the pipeline gate and its clones, BIST collar registers, ``spi_miso_reg`` and one lockup
latch). The port branches keep their structure. T7 is the tree of run S7, whose routed
database read at most 0.111 ns in the same check, and the sign-off of S8 measured 110.9 ps
at the typical corner (``s8_release.rst``). The clock report
of T5 on its estimate (the output of ``scripts/clock_report.tcl`` without its budget part)
is ``t1_clock_tree_t5.txt``.

What was not checked here
-------------------------

The tree-stage estimates use placement parasitics and the activity of S5's layout, so the
sign-off figures of S7 and S8 decide the targets. Of T2 only the tap report was read
before its folder was removed. T6 and T7 were not routed on their own, since S6 and S7 route the
same trees.

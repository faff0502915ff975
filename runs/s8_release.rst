S7 and S8: record and release runs of release 1.1
=================================================

Release 1.1 is release 1.0's frozen RTL and placement with the clock trees of
``t1_clock_tree.rst``. Run S7 built it and wrote the record, and run S8 is S7 with a clock
ECO on the routed database, judged by the release run.

S7
--

S7 was a clean clone of commit 2422fab. Its build folder held only release 1.0's stages up
to scan stitching, copied from S5's build. Their inputs (RTL, constraints and the scripts
of synthesis, floorplan, grid, placement and scan) are unchanged since S5, so their
content stamps matched and make reused them. Every later stage ran. Before ``make signoff``
the clone was moved to commit 6295be9, which changes no file that the flow reads.

- ``make gds views THREADS=7``: 91 minutes from the tree stage to the views (tree 5,
  global route 6, detailed route 22, ECO 45, finish 2, GDS 5 and views 6).
- ``make signoff THREADS=14 SIGNOFF_ARGS=--record``: 57 minutes.

The sign-off failed one check::

    FAIL  electrical   19 of 28 items passed, 206 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_regs.coeff_clk/X 16 (at most 8)
    SIGNOFF FAIL cryolite_sbe (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    N/A   record       24 figures were written to runs/signoff.csv, not compared

The same pin failed in every mode and corner. The coefficient bank's tree is compact (121
registers in 500 by 130 um), and with 300 um between buffers the tree builder put no
buffer on its three upper H-tree levels, so the root drove the 16 buffers of the fourth
(``logs/cts.log``: segment lengths of 6, 2 and 3 units against a buffer distance of 7).
Release 1.0's 100 um spacing had buffered them. Every other check passed, and so did the
project's own scripts (scan shift, four-state reset, floorplan, drop per rail and the
clock budget). ``runs/signoff.csv`` is S7's record.

S8
--

S8 is a clean clone of commit a123b1a, which adds the stage ``clock_eco`` between the ECO
and finishing (``flow/clock_eco.tcl``). A clock buffer that drives more than eight loads
gets a twin of the same size on its own input, beside it, and the twin takes the half of
the loads farther along x. Both drive from the same point of the tree, so the bank's
registers keep their depth, and only three nets are routed again. The gate's output took
one more load, which moved the mean arrival of the other gates' registers by 0.036 ns at
the slow corner (2.702 to 2.738 ns in the clock reports of S7 and S8). The comment in
``flow/clock_eco.tcl`` and the message of commit a123b1a say that no arrival moves, which
holds only to that amount. The build folder was a copy of S7's, so make
reused every stage to the ECO (same content stamps) and ran the rest::

    Clock nets over a fanout of 8: 1
    clknet_0_u_core.u_regs.coeff_clk          16 loads,   8 moved to clkbuf_0_u_core.u_regs.coeff_clk_twin
    Routing violations   0
    Antenna violations   0 (after 0 repair rounds)

- ``make gds views THREADS=7``: 18 minutes (clock ECO 8, finish, GDS and views).
- ``signoff run signoff/cryolite_sbe.toml --release -j 14 --out build/signoff_release``
  after the clone took S7's record (commit 3936beb): 49 minutes.
- The project's own scripts, run one by one beside the release run, since ``make signoff``
  would run the sign-off a second time: scan shift (``SCAN SHIFT PASS: 8 chains, 1235 bits
  each``), four-state reset (``XPROP PASS``), floorplan check (0 violations), drop per rail
  on the release run's ir folder and the clock budget on its power table (both below). All
  five passed.

The release run::

    PASS  electrical   28 of 28 items passed, 203 s
    PASS  clocks       21 of 21 items passed, 299 s
    PASS  power        5 of 5 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  lvs          27 of 27 items passed, 2616 s
    PASS  drc          3 of 3 items passed, 2910 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cryolite_sbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The goals include the release's two new ones, ``clock_power_mw`` at most 26 (13.82) and
``power_mw`` at most 139 (125.33).

The drop per rail (``scripts/ir_report.py``) and the clock budget (``make clock_report``)
on S8::

    rail   drop mV  drop %  x1.25 %  worst location
    VDD       5.75   0.479    0.599  clkbuf_4_12_0_u_core.rx_domain_clk Metal1 (982.0, 1909.4) um  ok
    VSS       5.26   0.439    0.548  FILLER_391_2260 Metal1 (1448.2, 1844.6) um  ok
    limit 2.0% per rail at 1.25 times the virus power

    clk          power mW              5.419      9.000  ok
    pipeline     power mW              5.771     11.000  ok
    other gates  power mW              0.033      0.500  ok
    rx_clk       power mW              2.525      5.000  ok
    spi_sclk     power mW              0.071      0.500  ok
    total        power mW             13.820     26.000  ok
    clk_domain   insertion ns          2.894      4.330  ok

The record check compared S8 with S7's record, so it also shows that the ECO moved no main
figure by more than 2%. The clone had no locked copy beside it, so the sign-off marked the
lock check not applicable; ``signoff lock`` in the project's working checkout gave
``LOCK PASS`` (42 locked files, none changed).

Before and after
----------------

Release 1.0 is run S5 and release 1.1 is run S8, both from their release runs. Power is
the sign-off's, at the typical corner over the virus window of ``test=workload,case=virus``
(84,865 to 173,745 ns), and the clock figures by root come from ``scripts/clock_report.tcl``
on the sign-off's table of instance power.

====================================  =======================  =======================
figure                                release 1.0 (S5)         release 1.1 (S8)
====================================  =======================  =======================
clock power, ``clk`` (ungated)        13.957 mW                5.419 mW
clock power, pipeline gate            18.594 mW                5.771 mW
clock power, other gates              0.034 mW                 0.033 mW
clock power, ``rx_clk``               5.884 mW                 2.525 mW
clock power, ``spi_sclk``             0.116 mW                 0.071 mW
clock power, total                    38.585 mW                13.820 mW
chip power at the virus load          150.681 mW               125.327 mW
clock buffers 1 / 2 / 4 / 8 / 16      1 / 149 / 36 / 394 /     0 / 0 / 765 / 235 /
                                      1,702                    235
inverters and dummy loads             471 inverters, 654       none
                                      dummy loads
repeaters, tree depth                 539, 33                  15, 10
trunk nets, ``clk`` root              368, mean 227 um         99, mean 715 um
clock wire, Metal4 and Metal5 share   305.9 mm, 36%            232.0 mm, 62%
``clk`` arrival, registers' mean      4.094 ns                 2.725 ns
``rx_clk`` arrival                    3.437 ns                 2.155 ns
``spi_sclk`` arrival                  3.888 ns                 3.536 ns
``clk`` domain, clock report          4.331 ns                 2.894 ns
clock skew (sign-off)                 2.666 ns                 1.208 ns
port skew, func ``clk`` / ``rx_clk``  0.384 / 0.116 /          0.249 / 0.059 /
/ ``spi_sclk``                        0.555 ns                 0.220 ns
port skew, capture                    0.386 ns                 0.310 ns
clock-pin slew, typical corner        85.3 ps                  110.9 ps
hold delay cells                      1,026                    541
setup WNS, func slow                  +0.281 ns                +0.300 ns
hold WNS, all modes                   +0.026 ns                +0.061 ns
static drop at 1.25 x, VDD / VSS      0.829% / 0.743%          0.599% / 0.548%
standard-cell area                    773,479 um2              700,331 um2
====================================  =======================  =======================

The arrivals, skews and slacks are the sign-off's, at the slow corner for arrivals and
setup and at the fast corner for hold. The clock report's own figure is the mean late
arrival with the 5% derate over the ``clk`` domain's registers and latches. Both clock
reports are committed: ``s5_clock_report.txt`` and ``s8_clock_report.txt``.

Clock wire moved to the upper layers, as planned: 62% of it now lies on Metal4 and Metal5,
against 36%. The trunk nets of the ``clk`` root average 715 um, the longest 2.1 mm, against
227 um and 1.7 mm in release 1.0.

The sign-off's ``clock_skew_ns`` fell from 2.67 to 1.21 ns. Its largest part is still
the intended 1 ns lead of the SRAMs, whose taps kept 0.89 to 1.06 ns of it against 1.08 to
1.32 ns in release 1.0 (the tree stage's tap report). Hold repair placed 541 delay cells
against 1,026, and the standard-cell area fell by 73,000 um2.

What was not checked
--------------------

- The stricter antenna deck of the tool notes reported no item on the S7 GDS (22
  minutes) nor on the S8 GDS (22 minutes). It is not part of ``make signoff``.
- The record is S7's, written before the clock ECO; no record run was made of S8.
- The pad list was generated from S8's database (81 pads, 0 differences from the
  interface's pad order), and the layout picture ``layout_s8.png`` from its DEF.
- ``tests/bad_inputs.sh`` on the S8 build with the release run's ir folder and power
  table caught 6 of 6 bad inputs, the new one a budget with the pipeline root cut to
  0.1 mW (``clock budget failed: pipeline power OVER``).

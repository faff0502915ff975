S1: first whole sign-off run from a clean checkout
==================================================

``make signoff THREADS=6`` ran in a fresh clone: the flow from synthesis to GDS with the
scripts of commit 1d936cb (the GDS stage at 7c89713, the sign-off configuration at 81c31dd;
no flow script before the GDS stage changed between them), then ``signoff run`` and the
project's own checks. The flow took 76 minutes and the sign-off 40.

Verdict
-------

::

    SIGNOFF FAIL cryolite_sbe (not signed off): 23 passed; failed: crossings, routing, slack,
    clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure,
placement, macros, grid, antenna, power, ir, drc (main rules and density), lvs (27 of 27),
corners, parasitics, sdc, constrained, exceptions and goals. The kit's extra DRC rules were
left out, as a release of this size does. The project's own checks passed: scan shift
(``SCAN SHIFT PASS: 8 chains, 1235 bits each``), the four-state reset check, the floorplan
check and the drop per rail.

Failures and their causes
-------------------------

- crossings: the test-mode entry for ``rst_n`` matched nothing once test modes held
  ``rst_n`` by case analysis. Removed after the run; crossings then passed on this layout.
- routing ``top_layer``: the 61 signal and clock port pins sit on the bond pads' TopMetal2.
- slack, func: ``tx_data[15]`` misses its output budget by 0.790 ns at the slow corner. Its
  register is clocked 1.6 ns after the mean and drives a long wire to its pad::

      5.855 ^ u_core.tx_data[15]_reg/CLK (sg13g2_sdfrbpq_1)
      6.931 ^ u_core.tx_data[15]_reg/Q (sg13g2_sdfrbpq_1)
     11.358 ^ g_tx_data[15].u_pad.g_30ma.u_cell/pad (sg13g2_IOPadOut30mA)

- slack, capture: every ``tx_data`` output misses the 40% budget, worst -5.647 ns.
- slack, shift and capture hold: the scan inputs reach their first scan flop straight from
  the pad, worst -2.906 ns (``rx_data[1]`` to ``u_core.u_log_stage.remainder[30]_reg/SCD``).
- clocks: port registers off the mean arrival (tx registers 1.60 ns, link inputs 0.84 ns).
- electrical: 72 slew misses at the slow corner (worst 5.03 ns against 2.51) and 10
  capacitance misses at the fast corner, plus the 30 mA pads' board load, now listed.
- record: no ``runs/signoff.csv`` yet.

Each open item stands in ``signoff/pending``.

Figures
-------

=================================  ====================================================
figure                             S1
=================================  ====================================================
setup WNS, func, slow              -0.790 ns (tx_data[15]); register paths met
hold WNS, func, all corners        met (ECO: +0.039 slow, +0.043 typ, +0.050 fast)
router violations                  0
placed cells, cell area            47,868 cells, 764,545 um2
utilization                        58.3% (core 4.228 mm2, die 7.740 mm2)
power at the virus window          149.2 mW (clock 36.8, pads 51.9, SRAMs 19.8)
worst static drop                  VDD 7.38 mV (0.615%), VSS 7.16 mV (0.597%)
at 1.25 times the virus power      VDD 0.769%, VSS 0.746% (limit 2%)
scan chains                        8 of 601 to 602 flops, 27 lockup latches
=================================  ====================================================

Drop per rail, from ``scripts/ir_report.py``::

    rail   drop mV  drop %  x1.25 %  worst location
    VDD       7.38   0.615    0.769  FILLER_416_1107 Metal1 (894.5, 1939.1) um  ok
    VSS       7.16   0.597    0.746  wire11616 Metal1 (1609.9, 1149.4) um  ok

The hot spots sit where F1 had them: VDD in band U below FB0, VSS at the top of band L
under the output buffers. Both rails stay well within the limit at the virus load, so the
grid got no extra straps, and no "after" figure differs from this one.

The routed picture is ``runs/routed_s1.png``.

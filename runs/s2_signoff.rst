S2: whole sign-off run at the 56% outline
=========================================

``make views THREADS=7`` ran in a fresh clone of commit 4667501, which was advanced to
b0b0194 while the flow was still at detailed routing, before its ECO stage began (that
commit changed the ECO's antenna rounds and nothing that an earlier stage reads). After
the views, the clone was advanced to 039cdd3, which fixes the capture-mode output budget
in ``constraints/capture.sdc`` (tx_clk read a period of 0, so the budget had come out as
0 ns). The sign-off then ran as ``make signoff`` runs it, ``scripts/signoff.sh`` with
``SIGNOFF_ARGS=--record`` and 14 threads, but from the shell and not through make, since
make would rebuild from the clock tree stage once a constraint file changes. That line
only loosens setup at the output ports in capture mode, and the flow repairs nothing
against it (its capture sessions repair hold, and the setup slack of those ports stayed
over 7 ns), so a rebuild would give the same layout. The flow took 129 minutes and the
sign-off 55 minutes.

Verdict
-------

::

    SIGNOFF FAIL cryolite_sbe (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Passed: design, bench, coverage, mutants (28 of 30, 17 of 20), gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc (main rules and density, 0 violations; 1,012 recommended-rule markers where bond
pads meet their I/O cells are inside the kit's cells and not counted), lvs (27 of 27),
corners, parasitics, clocks, constrained, sdc, exceptions and goals. ``--record`` wrote
24 figures to ``runs/signoff.csv``. The project's own checks: scan shift (``SCAN SHIFT PASS: 8 chains, 1235 bits each``),
the four-state reset check, the floorplan check and the drop per rail passed.

Failures and their causes
-------------------------

- slack, hold in shift and capture: one endpoint, ``rx_data[0]`` to the chain-0 head
  ``u_core.log_values[35]_reg/SCD``, -0.774 ns at the slow corner (-0.375 fast)::

      0.2651    0.4832 ^ g_rx_data[0].u_pad.u_cell/p2c (sg13g2_IOPadIn)
      0.2706    0.7538 ^ hold13098/X (sg13g2_buf_16)
      0.5380    3.1975 ^ eco_shift_input_delay_013068/X (sg13g2_dlygate4sd3_1)
      0.1030    3.3005 ^ eco_capture_input_delay_013191/X (sg13g2_buf_1)
      4.3295   data required (clk at the register, 4.279 ns, plus hold)

  The test-mode sessions of the ECO delayed this path to meet hold, and the functional
  round that follows them shortened it again: in func mode the same SCD pin is timed from
  ``rx_data[0]`` against the rx_clk-to-clk bound of 10 ns, which it missed by 1.445 ns at
  the start of that round, so setup repair resized two delay cells into buffers (buf_16
  and buf_1 above). The two modes want this path between about 4.3 ns (test hold) and
  5.5 ns (functional bound) at the slow corner. The fix is for the next run: a lockup
  latch at each chain head, clocked from the clk pad, removes the test-mode hold need
  altogether, and until then the functional round must leave the test-mode delay cells
  alone (dont_touch).
- electrical: 3 slew misses at the slow corner (``u_core.u_lb1.u_macro/A_BIST_EN``
  1.043 ns against 1.0, ``u_core.u_fb0.u_macro/A_ADDR[1]`` 0.609 ns against 0.595) and 8
  capacitance misses (worst ``_40342_/Y`` 323.5 fF against 300), down from 72 and 10 in S1.
  They are nets that the ECO's second round left within its 20% margin on estimates and
  that routed longer.

Figures
-------

=================================  ====================================================
figure                             S2
=================================  ====================================================
setup WNS, func, slow              +0.190 ns
hold WNS, func, all corners        met (+0.147 slow, +0.114 typ, +0.030 fast)
setup WNS, capture, slow           +0.190 ns
port skew, worst over modes        0.392 ns func clk, 0.272 rx_clk, 0.456 capture (limit 0.5)
router violations                  0
placed cells, cell area            48,294 cells, 773,163 um2
utilization                        60.3% (core 4.105 mm2, die 7.573 mm2)
power at the virus window          150.7 mW (clock 38.6, pads 51.9, SRAMs 19.8)
worst static drop                  VDD 8.00 mV (0.666%), VSS 7.08 mV (0.590%); 0.833% and 0.738% at 1.25 x
scan chains                        8 of 601 to 602 flops, 29 lockup latches
=================================  ====================================================

The labelled layout is ``runs/layout_s2.png`` and the placement of the final database
``runs/routed_s2.png``. The power-virus record is ``s2_virus.rst``.

Hand-off views
--------------

``make views`` built the GDS, the LEF abstract, Liberty at three corners (one session
each), the netlists with and without supply pins, SPEF at three corners and the SDC of
each mode, and read each back. One port path of each kind timed from the die's Liberty
model against the flat timing of the final database (func, slow, ``compare.rpt``)::

    path             flat    model   model-flat  flat without derating
    rx_data[0]      0.953    1.594       +0.641                  1.464
    irq             1.421    1.433       +0.012                  1.910
    tx_data[0]      2.571   -4.673       -7.244                  3.049

The model drops the 5% derate from its setup arcs (about half the rx_data difference),
and it has no path from ``clk`` to the forwarded ``tx_clk``, so the output link cannot be
timed from the Liberty view. The netlist and SPEF serve there.

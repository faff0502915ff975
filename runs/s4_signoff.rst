S4: sign-off run of release 1.0
================================

Run S4 is the flow of commit 96b7754 judged by ``signoff run`` with ``--record`` and then
with ``--release``. Its build folder was a fresh clone of 96b7754 holding the results of
run S3's stages up to detailed routing (``s3_run.rst``), copied with their content stamps.
Those stages read the same files in both commits, so make found them up to date and ran
the ECO, finishing, GDS and views stages itself (``make gds views THREADS=7``, 68 minutes,
56 of them in the ECO). No stage before the ECO was run again from scratch for S4, and the
one whole run from an empty folder with these stage scripts is S3.

The sign-off ran as ``make signoff`` runs it, ``scripts/signoff.sh`` with 14 threads,
first with ``SIGNOFF_ARGS=--record`` (56 minutes), which wrote ``runs/signoff.csv``. A
first attempt with ``--release --record`` together stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the release run came second, as ``signoff run signoff/cryolite_sbe.toml --release -j 14``
against the new record.

Verdicts
--------

The record run::

    SIGNOFF PASS cryolite_sbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff scripts: 5 passed, 0 failed

The release run: it did not finish, see the end of this record.

Passed in the record run: design, bench (12 runs), coverage (lines 100%, branches 98.7%),
mutants (28 of 30, 17 of 20), gatesim (24 of 24), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc (591 rules of the kit's deck and
density), lvs (27 of 27, 140,574 instances and 46,933 nets compared), corners, parasitics,
slack (51 of 51), clocks, electrical (28 of 28), sdc, constrained, exceptions and goals.
The project's own checks all passed: scan shift through the eight chains
(``SCAN SHIFT PASS: 8 chains, 1235 bits each``), the four-state reset check
(``XPROP PASS``), the floorplan check and the drop per rail.

What closed since S2
--------------------

=========================================  ==============================  =======================
item                                       S2                              S4
=========================================  ==============================  =======================
hold, shift and capture                    -0.774 ns at one scan-in pin    met, +0.026 ns (fast)
slew misses, slow corner                   3                               0
capacitance misses, slow corner            8                               0
setup WNS, func, slow                      +0.190 ns                       +0.281 ns
=========================================  ==============================  =======================

The causes and fixes are in ``c2_closure.rst``. The ECO's last round repaired two SRAM
BIST pins on the second round's extracted wires (``reports/eco_limits_limits.rpt``)::

    u_core.u_lb1.u_macro/A_BIST_ADDR[5]   sg13g2_buf_4 before it   0.6452 of 0.5952 (pass 1)
    u_core.u_fb0.u_macro/A_BIST_WEN       sg13g2_buf_4 before it   0.5366 of 0.5952 (pass 1)

Figures
-------

=================================  ====================================================
figure                             S4
=================================  ====================================================
setup WNS, func, slow              +0.281 ns
hold WNS                           +0.026 ns (shift and capture, fast); func +0.036 fast
                                   (see the note below the table)
port skew, slow                    func 0.384 ns clk, 0.116 rx_clk, 0.555 spi_sclk (limit
                                   1.2); capture 0.386 (limit 0.5); shift 0.386 (limit 1.2)
router violations                  0
cell area                          773,479 um2 (60.3% of the core with the SRAMs)
wire length                        3.66 m
power at the virus window          150.7 mW (clock 38.6, registers 22.8, logic 17.5,
                                   SRAMs 19.8, pads 51.9)
worst static drop                  VDD 7.96 mV (0.663%), VSS 7.14 mV (0.595%); 0.829% and
                                   0.743% at 1.25 x
scan chains                        8 of 601 to 602 flops, 30 lockup latches
bench                              45.005 kHz, 2,115 cycles latency
=================================  ====================================================

Note on the func hold figure: this record first gave +0.061 ns for func at the fast
corner, a figure that is not in the sign-off's report. Run S5 rebuilt the same layout to
the last figure (``s5_release.rst``), and its report gives 0.03575 ns for func at the fast
corner, which the row now shows.

The labelled layout is ``runs/layout_s4.png``, the placement of the final database
``runs/routed_s4.png`` and the power-virus record ``s4_virus.rst``.

Hand-off views
--------------

``make views`` built and read back every view. The port paths timed from the die's Liberty
model against the flat timing of the final database (func, slow)::

    path             flat    model   model-flat  flat without derating
    rx_data[0]      1.248    1.874       +0.626                  1.740
    irq             1.468    1.481       +0.013                  1.955
    tx_data[0]      2.550   -4.647       -7.197                  3.028

As in S2, the model leaves out the 5% derate and has no path from ``clk`` to the forwarded
``tx_clk``, so the output link is timed from the netlist and SPEF, not from the Liberty view.

The release run
---------------

The release run, ``signoff run signoff/cryolite_sbe.toml --release -j 14`` on the S4 build
folder against the record above, started after the record run and was stopped before it
ended, when the machine was replaced and the build folder of S4 was lost with it. It gave
no verdict. The release run is made again on a rebuild of commit 96b7754 from an empty
build folder (run S5, ``s5_release.rst``).

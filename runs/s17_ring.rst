Release 1.4 with the core ring 5 um apart (runs S17, S18)
=========================================================

The power grid stage draws the core ring as two 10 um lines on TopMetal1 and TopMetal2,
5 um apart (``flow/pdn.tcl``), as the kit's recommended rule TM2.bR asks beside a
TopMetal2 line wider than 5 um over a run of more than 50 um. The own deck
``signoff/decks/recommended.drc`` checks TM2.bR without shielding in every sign-off
configuration; the kit's deck, which the sign-off's drc check runs with its recommended
rules, checks it with shielding and marks nothing beside a wide line.

Build
-----

The checkout was laid anew at commit 790a2eb with an empty build folder, and ``make
burstcap THREADS=14`` built releases 1.1 to 1.4 in 2 h 57 min (base stages at 7 threads).
The ring lies outside the core, but its outer lines and their via stacks moved 2 um out,
and the base flow's detailed routing differs from S13's: the ECO stages of releases 1.2
to 1.4 picked the same nets by name, and their route passes differ
(``build/clipped/reports/route_passes.txt``: tie pass 1 904 violations against S11's 878;
release 1.4's signal passes 71, 3 and 0 violations on 69, 91 and 94 nets). Four of the 272
spare tie nets have wiring above Metal2 (``spare_31_tie_2_lo``, ``spare_43_tie_2_lo``,
``spare_49_tie_0_lo``, ``spare_20_tie_0_lo``).

The deck on the final GDS (``klayout -b -r signoff/decks/recommended.drc`` on
``build/burstcap/6_final.gds``) gave no marker. On the TopMetal2 shapes of the power grid
stage with the spacing set back to 3 um it gave 4 edge pairs, two on each side, centred on
(1375.92, 346.38) and (1375.92, 2405.46); with 5 um, none. ``scripts/ring_picture.py``
measures the ring at the south side's middle (``runs/ring_s17.png``, TopMetal1 blue,
TopVia2 black, TopMetal2 red)::

    TopMetal2 gap at x 1375.00: 342.88 to 347.88 um, 5.00 um
    TopMetal2 gap at x 1375.00: 357.88 to 373.48 um, 15.60 um
    TopMetal2 shape at x 1375.00: 332.88 to 342.88 um, 10.00 um wide
    TopMetal2 shape at x 1375.00: 347.88 to 357.88 um, 10.00 um wide

and at the north side 5.00 um between 2403.96 and 2408.96 um.

Record run S17
--------------

``scripts/signoff.sh`` with ``SIGNOFF_ARGS=--record`` (as ``make burstcap_signoff`` runs
it, at 7 threads, in a second checkout of 790a2eb on the same build folder) gave
``SIGNOFF PASS cryolite_sbe_burstcap: 30 passed; not applicable: rebuilt, levels, faults,
record`` in 52 minutes, and the own scripts passed (``signoff scripts: 6 passed, 0
failed``)::

    SCAN SHIFT PASS: 8 chains, 1251 bits each
    XPROP PASS
    ISLANDS PASS: 68 islands, 1088 cells (272 tie cells, 3 in use), 43413 logic cells, farthest 147.1 um
    VDD       5.77   0.481    0.601  clkbuf_4_12_0_u_core.rx_domain_clk Metal1 (982.0, 1909.4) um  ok
    VSS       5.28   0.440    0.549  FILLER_391_2260 Metal1 (1448.2, 1844.6) um  ok

The figures it wrote differ from S15's record in five rows (cell area 716,750 against
716,634 um2, hold 0.0714 against 0.0623 ns, chip power 125.529 against 125.503 mW, setup
0.3711 against 0.3013 ns, wire 3.58436 against 3.5836 m). They were not committed:
``runs/signoff.csv`` keeps S15's record, which S18 held this layout to.

Release run S18
---------------

``signoff run signoff/cryolite_sbe_burstcap.toml --release -j 8 --out
build/signoff_burstcap_release`` in the working checkout at 790a2eb, beside S17, gave
``SIGNOFF PASS cryolite_sbe_burstcap: 31 passed; not applicable: rebuilt, levels, faults``
in 52 minutes::

    PASS  lock         1 of 1 items passed
    PASS  frozen       5 of 5 items passed       nets_rerouted 94
    PASS  drc          4 of 4 items passed       own/recommended: 1 rules ran; deck: ran 591 KLayout rules, density
    PASS  lvs          27 of 27 items passed
    PASS  goals        14 of 14 items passed     cells_added 61, removed, resized, moved 0
    PASS  record       27 of 27 items passed

Its notes say that the kit's extra rules were not run (a release of over 10,000 cells) and
that 1,012 Pad.fR markers where a bond pad meets its I/O cell were not counted. Figures:
setup +0.371 ns, hold +0.071 ns (fast), port skew 0.303 ns, clock 13.865 mW, chip 125.53
mW, standard-cell area 716,750 um2, 94 nets rerouted. After S17 and S18 the comments of
the own deck and of the four configurations were corrected (the kit's deck does run
TM2.bR, with shielding); no rule or value changed.

``tests/bad_inputs.sh`` on this build (``BUILD=build/burstcap``, S17's ir folder and power
table, the spare-stage database of release 1.2) caught 8 of 9 at 790a2eb: the new deck
case missed, because KLayout took its relative report path from the input's folder. With
whole paths the case is caught (``TM2.bR markers: 2``); the other eight were not run again.
CI (``.ci/run`` on a clean clone of 790a2eb, empty HOME) passed 8 of 8 in 26 min 53 s
beside the 7-thread base stages of this build.

The layout picture ``runs/layout_s17.png`` comes from ``scripts/layout_picture.py
build/burstcap/6_final.def runs/layout_s17.png --run "S17, release 1.4" --mark
'^eco_burst_|burst_words' --mark '^spare_'``; the clock report is
``runs/s17_clock_report.txt``.

===========================================  ===================  ===================
figure                                       S15 (3 um ring)      S18 (5 um ring)
===========================================  ===================  ===================
setup WNS (func and capture, slow)           +0.301 ns            +0.371 ns
hold WNS (every mode, fast)                  +0.062 ns            +0.071 ns
port-register skew                           0.312 ns             0.303 ns
clock power                                  13.849 mW            13.865 mW
chip power at the virus load                 125.50 mW            125.53 mW
static drop at 1.25 x, VDD and VSS           0.600%, 0.549%       0.601%, 0.549% (S17)
standard-cell area                           716,634 um2          716,750 um2
nets rerouted by the release 1.4 ECO         91                   94
TM2.bR markers (own deck)                    not run              0
===========================================  ===================  ===================

Release 1.3, the link receiver's read pace (runs S13, S14)
==========================================================

Release 1.2's ``frame_rx`` paused FIFO reads for one cycle after every taken burst's end
word, and for two after a taken one-word burst, so that the next start word met buffer
states that showed the verdict. The idle ``rx_clk`` cycle between bursts repaid one cycle
of pause only while ``rx_clk`` was no faster than ``clk``. At equal clocks, one-word
bursts at the least gap cost three core cycles against two on the link, so the FIFO
filled after eleven of them and discarded words with their start and end marks. The
twelfth burst then merged with the good frame after it, which was lost. With two-word
bursts and ``rx_clk`` 100 ppm fast, the FIFO filled after 40,000 to 60,000 bursts, with
the same result.

Release 1.3 reads a word in every cycle in which the FIFO is not empty, fails a one-word
burst in the cycle of its take, and counts a registered CRC or framing error as a free
buffer for a start word that follows an end word directly. The last part was found by the
repair's own bench: without it, bursts that need the buffer that an error has just freed
were dropped. The change is a patch on release 1.2's sources (``eco/linkfix.patch``) and a
metal-only change on release 1.2's routed database that uses three spare cells
(``eco/linkfix.tcl``, the specification's "Layout of release 1.3").

Bench
-----

The errors run gains four steps, each followed by a good frame one idle cycle after the
last burst. On release 1.2's RTL the new bench fails 17 checks in the errors run, and its
other eleven runs print the same logs as the old bench. The ``rx_clk`` generator now
carries the rounding of a half period to whole picoseconds into the next half, so that
9.999 ns is kept on average, and for the bench's other periods its edges are unchanged.
With the patch, all twelve runs pass:

========================================================  ==========================  ===================
step                                                      release 1.2's RTL           release 1.3's RTL
========================================================  ==========================  ===================
100 one-word bursts, equal clocks                         FRAMING_ERRORS +82, frame   +100, frame received
                                                          lost
60,000 two-word bursts, ``rx_clk`` 100 ppm fast           +60,001, frame lost         +60,000, frame
                                                                                      received
2,000 two-word bursts into FB1, FB0 held, 1% fast         13 dropped, frame lost      none dropped
one 65,536-word burst, 100 ppm fast                       frame lost (after the       received
                                                          steps above)
========================================================  ==========================  ===================

The third step also fails on the repaired RTL without the free-buffer term: 60 of the
2,000 bursts were dropped (``DROPPED = 0x003c``). Gate-level runs of the errors run take
5.3 s on the synthesized netlist.

ECO trial
---------

On release 1.2's spare-stage database (``build/clipped/5_7_spares.odb``), the first version
of ``eco/linkfix.tcl`` took the Q of ``fb_free_available``'s register as the flag itself.
``signoff run --only equiv`` against the patched synthesis failed: ``66 of 4830 registers'
next states differ``, every register of ``frame_rx`` behind the start-word decision. The
flag resets to 1 and the flops reset to 0, so the register holds its complement. With the
NAND2 taking that Q and the inverter giving the load the complement of buffer_free,
equiv, rtl, structure and gatesim passed on that database.

The runs
--------

S13 is a clean clone of commit 3705b2c (release 1.2) with an empty build folder, started
at 02:16 with ``make clipped THREADS=14``. It was pulled to a5262d4 at 03:25, while the
base stages ran and before any ECO stage, so release 1.2's stages ran with that commit's
``eco/route.sh`` (the edited database can be named by ``ECO_EDITED``), and to ebdebce
before the release 1.3 stages. ``make clipped`` took 2 h 35 min, 23 minutes of it
beside a CI run. Release 1.2's route report equals S11's (272 tie nets, 667 signal nets,
500 releases, one antenna round, six tie nets above Metal2).

``make linkfix_signoff SIGNOFF_ARGS=--record THREADS=14`` then built release 1.3 (patched
synthesis about 1 min, ECO stages to GDS 11 min) and signed it off. A first start with
``--release --record`` was stopped during the views, since the command takes the two flags
only in separate runs.

ECO stages
----------

``build/linkfix/reports/linkfix_edits.rpt``::

    spare island 43, 9.4 um from the loads of fb_free_available
      spare_43_nor2_0        sg13g2_nor2_1      1527.36   1787.94
      spare_43_inv_0         sg13g2_inv_1       1527.84   1784.16
      spare_43_nand2_0       sg13g2_nand2_1     1532.64   1784.16

    pin moves (pin, from net, to net)
      spare_43_nor2_0/A                    spare_43_tie_1_lo                    u_core.rx_crc_error
      spare_43_nor2_0/B                    spare_43_tie_1_lo                    u_core.rx_framing_error
      spare_43_nand2_0/A                   spare_43_tie_2_lo                    u_core.u_frame_rx.eco_no_error
      spare_43_nand2_0/B                   spare_43_tie_2_lo                    _00002_
      spare_43_inv_0/A                     spare_43_tie_2_lo                    u_core.u_frame_rx.buffer_free
      _52254_/B                            _00002_                              u_core.u_frame_rx.eco_no_buffer
      _54306_/A                            u_core.u_frame_rx.single             u_core.u_frame_rx.single_next
      _49861_/A                            u_core.u_frame_rx.ending             spare_43_tie_2_lo

The held-wiring route (``build/linkfix/reports/route.rpt``) routed 9 changed signal nets
and 2 tie nets::

    tie pass 1 (2 nets): 0 violations
    signal pass 1 (9 nets): 3 violations
    signal pass 2 (10 nets): 0 violations
    released held nets
      spare_43_tie_2_lo

The one released net is island 43's tie net, which had just been routed on Metal1 and
Metal2 and now reaches the pin of ``_49861_`` 40 um away. The signal pass routed it again
on Metal2 to Metal5, so seven tie nets now have wiring above Metal2 (release 1.2's six
and this one). No antenna diode was needed, and the repair stage found no antenna
violation and no changed net over fanout 8. The flow's own timing report after
extraction gives the same setup slack as release 1.2 (0.335 ns, slow) and hold 0.160 ns
at the slow corner against 0.167 (0.072 ns at the fast corner in both).

Sign-off
--------

S13's ``signoff run signoff/cryolite_sbe_linkfix.toml --record`` (through ``make
linkfix_signoff``) gave ``SIGNOFF PASS cryolite_sbe_linkfix: 29 passed; not applicable:
lock, rebuilt, levels, faults, record`` in 61 minutes with the views and the project's own
scripts, and wrote the 25 figures of ``cryolite_sbe_linkfix`` to ``runs/signoff.csv``. The
own scripts passed (``signoff scripts: 6 passed, 0 failed``): scan shift through chains of
603, 601, 610, 602, 610, 602, 601 and 602 flops, the four-state reset check on the patched
RTL, the island check, the drop per rail and the clock budget::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed       ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes; nets_rerouted 11
    PASS  goals        14 of 14 items passed     cells_added 0, removed 0, resized 0, moved 0 (at most 0); clock_power_mw 13.829 (at most 14.1); power_mw 125.42 (at most 127.9)
    PASS  electrical   28 of 28 items passed
    ISLANDS PASS: 68 islands, 1088 cells (272 tie cells, 3 in use), 43344 logic cells, farthest 147.1 um
    VDD       5.75   0.479    0.599  clkbuf_4_12_0_u_core.rx_domain_clk Metal1 (982.0, 1909.4) um  ok
    VSS       5.27   0.439    0.549  FILLER_391_2260 Metal1 (1448.2, 1844.6) um  ok

``tests/bad_inputs.sh`` on S13's release 1.3 build (``BUILD=build/linkfix``, with S13's ir
folder and power table and release 1.2's spare-stage database) caught 8 of 8 bad inputs,
among them the new island case, which puts all 27 inputs of island 02's spares on one tie
cell (``FAIL spare_02_tie_0 holds 27 inputs, allowed 1 to 8``).

Release run S14
---------------

``signoff run signoff/cryolite_sbe_linkfix.toml --release -j 7 --out
build/signoff_linkfix_release`` in the working checkout at commit 84bab07, on S13's build,
beside a CI run, gave ``SIGNOFF PASS cryolite_sbe_linkfix: 31 passed; not applicable:
rebuilt, levels, faults`` in 52 minutes, with ``PASS  lock`` and ``PASS  record  27 of 27
items passed``. Its figures equal S13's (setup +0.301 ns, hold +0.062 ns, chip 125.42 mW).
The commits after 84bab07 change documents and records only.

The layout picture ``runs/layout_s13.png`` comes from ``scripts/layout_picture.py
build/linkfix/6_final.def runs/layout_s13.png --run "S13, release 1.3" --mark
'^spare_43_(nor2|nand2|inv)_0$|^u_core\.u_frame_rx\.(ending|single)_reg$|^u_core\.rx_crc_error_reg$'
--mark '^spare_'``: the three spare cells in use, the two registers that no longer feed
logic and the register of ``crc_error`` in red (the first five in band U, the last above
band L), the spare cells in green.

Before and after
----------------

S11's figures are from its release run and ``runs/s11_clock_report.txt``, S13's from its
record run and ``runs/s13_clock_report.txt`` (``scripts/clock_report.tcl`` on the final
database).

===========================================  ===================  ===================
figure                                       S11 (1.2)            S13 (1.3)
===========================================  ===================  ===================
setup WNS (func and capture, slow)           +0.301 ns            +0.301 ns
hold WNS (every mode, fast)                  +0.060 ns            +0.062 ns
port-register skew (sign-off figure)         0.307 ns             0.311 ns
clock-pin slew (typical)                     109.2 ps             109.2 ps
clock power                                  13.828 mW            13.829 mW
chip power at the virus load                 125.41 mW            125.42 mW
``clk`` root sinks: min, mean, max (ns)      1.410, 2.961, 3.317  1.410, 2.965, 3.324
pipeline sinks: min, mean, max (ns)          2.410, 2.863, 3.252  2.410, 2.865, 3.258
``clk`` domain insertion (clock report)      2.895 ns             2.898 ns
clock wire                                   232.4 mm             232.4 mm
static drop at 1.25 x, VDD and VSS           0.599%, 0.549%       0.599%, 0.549%
standard-cell area                           715,385 um2          715,385 um2
cells added, moved                           1,189, 0             0, 0
nets rerouted                                925                  11
===========================================  ===================  ===================

The clock tree's cells, places and wiring are unchanged (frozen check), yet the latest
``clk`` and pipeline arrivals moved by up to 7 ps. We take this to be the extracted load
of the rerouted nets beside clock wiring, which was not traced net by net.

Open and not checked
--------------------

- Seven tie nets have wiring above Metal2, so a later metal-only change must cut them
  there.
- Release 1.1's and 1.2's stages of this run were not compared file by file with S11's
  databases, which this machine no longer holds. Release 1.2's route report equals S11's.
- Bursts longer than 9,999 words at the least gap with ``rx_clk`` 100 ppm fast fill the
  FIFO (design review row L4). The bench sends one such burst alone; a run of them is not
  simulated.
- The registers ``ending`` and ``single`` and the gates that only fed them stay in the
  layout with no functional load. They still switch with the link traffic (counted in the
  power figure) and stay in their scan chains.

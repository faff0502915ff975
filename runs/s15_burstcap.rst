Release 1.4, the link receiver's burst length cap (runs S15, S16)
=================================================================

Release 1.3's FIFO discarded a word written while it was full, with its start and end
marks, and ``link_rx`` wrote every word of a burst. With ``rx_clk`` 100 ppm faster than
``clk``, bursts longer than 9,999 words at the least gap bring more words than one read a
cycle can take, so the FIFO filled and then lost one word in every 10,000 ``rx_clk``
cycles. A lost end word left ``frame_rx`` in its burst until the next start word, which
closed it as a framing error, and that start word's own burst was dropped, even a good
frame long after.

Release 1.4 caps a burst in ``link_rx``: a 12-bit count of the words of the burst written
so far stops at 2,049, and after that only the end word is written. A burst longer than
2,050 words therefore reaches ``frame_rx`` as 2,050 words and fails framing once, and no
burst brings more words than the read side takes in the burst and its idle cycle, so the
FIFO cannot fill with ``rx_clk`` within 100 ppm of ``clk`` (the specification's "Link
receiver and framing"). The other mend that was weighed, setting the end mark of the
newest FIFO word when an end word meets a full FIFO, keeps the end mark but leaves the
FIFO full after long bursts, so a good frame one idle cycle later could still lose a
middle word. The change is a patch on release 1.3's sources (``eco/burstcap.patch``) and
an ECO on release 1.3's routed database (``eco/burstcap.tcl``, the specification's
"Layout of release 1.4").

Bench
-----

The errors run gains five steps at ``rx_clk`` 100 ppm fast. Two are sets of bursts at the
least gap, each then a good frame one idle cycle after the last: 20 bursts of 2,051 words
(the shortest length that is capped) and three of 65,536 words. The other three each send
three 65,536-word bursts and a fourth whose length is computed from the clock phase at the
end of the third, so that its end word is sampled on the second ``rx_clk`` edge within it
that falls on a rising ``clk`` edge (the write that a full FIFO loses), or on the edge
before or after it, then 3,000 idle cycles and a good frame. The run limit of the errors
run went from 4,000 to 16,000 us.

On release 1.3's RTL the new bench fails 4 checks in the errors run, all at the point on
the lost write (fourth burst of 18,714 words), which is the reported case::

    BENCH FAIL 16 output frames after 8000 core cycles, expected 17
    ok: full FIFO, end word on a lost write: FRAMING_ERRORS = 0xf2b8 (mask 0xffff)
    BENCH FAIL full FIFO, end word on a lost write: FRAMES_IN = 0x0010, expected 0x0011 under mask 0xffff
    BENCH FAIL full FIFO, end word on a lost write: DROPPED = 0x0001, expected 0x0000 under mask 0xffff

The points one edge before and after, the 2,051-word bursts and the three long bursts
followed by a frame one idle cycle later pass on release 1.3's RTL as well. With the
patch, all twelve runs pass, and the other eleven runs' logs equal those of release 1.3's
bench. The errors run simulates 12.7 ms (1,265,696 cycles, 9.6 s of Verilator wall time);
the twelve runs take 14.5 s (``rtl_simulation_s`` of S15).

ECO trial
---------

The first full trial of ``eco/burstcap.tcl`` left one start-word AND2 with 12 loads, which
the repair stage's fanout check stopped (``u_core.u_link_rx.eco_start_word 12``); the
script now has one such gate for each six bits and checks every net of a new cell itself.
The second trial routed clean by the router's own check, but ``signoff run --only
logic,layout,timing,goals`` failed routing with 4 shorts: new cells stood under the
Metal1 wires of spare island 36's tie nets, which the held-wiring route neither reroutes
nor reports (``spare_36_tie_2_lo to u_core.u_link_rx.eco_next_11 on Metal1``). The spare
tie nets' Metal1 and Metal2 shapes are now placement blockages during legalization, as the
clock wires were already; a probe of every new cell's box against those shapes counts 6
overlaps on the second trial's database and 0 on S15's.

The runs
--------

S15 ran in the working checkout at commit 44df653, with releases 1.1 to 1.3 from S13's
build and every stage of release 1.4 at 8 threads (``make burstcap_gds THREADS=8``: ECO
script 6 s, held-wiring route about 20 min, repair, finish and GDS about 10 min), then
``make burstcap_signoff SIGNOFF_ARGS=--record THREADS=14``.

ECO stages
----------

``build/burstcap/reports/burstcap_cells.rpt`` (the cell list aside)::

    cells added          61
    clock wire blockages 6676
    tie wire blockages  2565
    pin moves (pin, from net, to net)
      _48474_/B                            u_core.rx_word_valid                 u_core.u_link_rx.word_valid
      _48501_/B                            u_core.rx_word_valid                 u_core.u_link_rx.word_valid
    scan inserts (chain, after, new flops)
      6 u_core.rx_word\[5\]_reg       burst_words 0 to 5
      5 u_core.u_rx_fifo.memory\[491\]_reg  burst_words 6 to 11
    trunk        clknet_5_3__leaf_u_core.rx_domain_clk        loads 6
    reset        net7822                                      loads 7
    scan_enable  net10929                                     loads 8
    hold_valid   u_core.rx_word_valid                         loads 5
    hold_start   u_core.rx_word\[32\]                         loads 6
    in_valid     u_core.u_link_rx.in_valid                    loads 6
    word_valid   u_core.u_link_rx.word_valid                  loads 2

The cells stand at x 371 to 450 um and y 1,780 to 1,875 um, beside the hold stage. The
held-wiring route (``build/burstcap/reports/route.rpt``) routed 69 changed nets and
released 24 held nets in their way, all signal nets near the new cells (no clock net, no
tie net)::

    signal pass 1 (69 nets): 67 violations
    signal pass 2 (90 nets): 3 violations
    signal pass 3 (93 nets): 0 violations

No antenna diode was needed, the repair stage found no antenna violation and no changed
net over fanout 8, and seven tie nets still have wiring above Metal2, as in release 1.3.
The flow's timing report after extraction equals release 1.3's to 1 ps (setup 0.335 ns
and hold 0.160 ns at the slow corner, hold 0.072 ns at the fast one).

Sign-off
--------

``signoff run signoff/cryolite_sbe_burstcap.toml --record`` (through ``make
burstcap_signoff``) gave ``SIGNOFF PASS cryolite_sbe_burstcap: 30 passed; not applicable:
rebuilt, levels, faults, record`` in 59 minutes with the views and the project's own
scripts, and wrote the 25 figures of ``cryolite_sbe_burstcap`` to ``runs/signoff.csv``
(commit c6cf0b2). The own scripts passed (``signoff scripts: 6 passed, 0 failed``): scan
shift through chains of 603, 601, 610, 602, 610, 608, 607 and 602 flops, the four-state
reset check on the patched RTL, the island check, the drop per rail and the clock budget::

    PASS  lock         1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed       lines 100%, branches 98.7%
    PASS  mutants      2 of 2 items passed       93.3% and 85.0%, the five survivors of release 1.3
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed       ports, placement, pins, pin_order, outline; nets_rerouted 91
    PASS  goals        14 of 14 items passed     cells_added 61 (at most 61), removed, resized, moved 0; clock_power_mw 13.849; power_mw 125.50
    ISLANDS PASS: 68 islands, 1088 cells (272 tie cells, 3 in use), 43405 logic cells, farthest 147.1 um
    VDD       5.76   0.480    0.600  clkbuf_4_12_0_u_core.rx_domain_clk Metal1 (982.0, 1909.4) um  ok
    VSS       5.28   0.440    0.549  FILLER_391_2260 Metal1 (1448.2, 1844.6) um  ok

``tests/bad_inputs.sh`` on S15's release 1.4 build (``BUILD=build/burstcap``, with S15's
ir folder and power table and release 1.2's spare-stage database) caught 8 of 8 bad
inputs. CI (``.ci/run`` on a clean clone of c6cf0b2, empty HOME) passed 8 of 8 in 18 min
57 s beside the release run S16.

The layout picture ``runs/layout_s15.png`` comes from ``scripts/layout_picture.py
build/burstcap/6_final.def runs/layout_s15.png --run "S15, release 1.4" --mark
'^eco_burst_|burst_words' --mark '^spare_'``: the 61 new cells in red at the west end of
band U, the spare cells in green.

Release run S16
---------------

``signoff run signoff/cryolite_sbe_burstcap.toml --release -j 7 --out
build/signoff_burstcap_release`` in the working checkout at commit c6cf0b2, on S15's
build, beside a CI run, gave ``SIGNOFF PASS cryolite_sbe_burstcap: 31 passed; not
applicable: rebuilt, levels, faults`` in 52 minutes, with ``PASS  lock`` and ``PASS  record
27 of 27 items passed``. Its figures equal S15's (setup +0.301 ns, hold +0.062 ns, clock
13.849 mW, chip 125.50 mW). The commits after c6cf0b2 change documents and records only.

Before and after
----------------

S13's figures are from its record run and ``runs/s13_clock_report.txt``, S15's from its
record run and ``runs/s15_clock_report.txt``.

===========================================  ===================  ===================
figure                                       S13 (1.3)            S15 (1.4)
===========================================  ===================  ===================
setup WNS (func and capture, slow)           +0.301 ns            +0.301 ns
hold WNS (every mode, fast)                  +0.062 ns            +0.062 ns
port-register skew (sign-off figure)         0.311 ns             0.312 ns
clock-pin slew (typical)                     109.2 ps             109.2 ps
clock power                                  13.829 mW            13.849 mW
``rx_clk`` root power                        2.519 mW             2.540 mW
chip power at the virus load                 125.42 mW            125.50 mW
``rx_clk`` sinks; min, mean, max (ns)        641; 2.044, 2.293,   653; 2.043, 2.292,
                                             2.748                2.748
``rx_clk`` clock wire                        39.35 mm             39.64 mm
static drop at 1.25 x, VDD and VSS           0.599%, 0.549%       0.600%, 0.549%
standard-cell area                           715,385 um2          716,634 um2
cells added, moved                           0, 0                 61, 0
nets rerouted                                11                   91
scan chain lengths                           601 to 610           601 to 610
===========================================  ===================  ===================

Open and not checked
--------------------

- The sweep of the end word covers the lost write and one ``rx_clk`` edge either side. It
  was placed on the lost write at five clock phases in RTL; a netlist or simulator that
  moved the lost write by two edges would not be caught on release 1.3.
- From the pins the bench shows that every burst fails framing once and that the frame
  after it is received; it cannot show that the FIFO never filled.
- With ``rx_clk`` further from ``clk`` than 100 ppm the FIFO can still fill and discard
  words; the 1% fast overrun step of the errors run accepts either outcome for the frame
  after it.
- ``eco/burstcap.tcl`` repeats the edit, clock-tree, scan-splice and chain-report
  procedures of ``eco/clipped.tcl`` and the wire walk of ``eco/clock_blockages.tcl``; those
  two files are inputs of release 1.2's stage hashes, so they were not changed.
- Seven tie nets have wiring above Metal2, so a later metal-only change must cut them
  there.
- S15 built release 1.4 in the working checkout on S13's releases 1.1 to 1.3, not from a
  clean clone.

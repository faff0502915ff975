C2: closing the items of run S2
===============================

Run S2 (``s2_signoff.rst``) left two classes open: hold at one scan-in endpoint in shift
and capture, and slew and capacitance misses at the slow corner. This record gives the
cause, the attempts and the figures. T1 to T3 are the ECO stage alone, run on the routed
database of S2 with the ECO of the commit named, at seven threads, and judged with the
ECO's own extraction and timing (one session per mode and corner, as at sign-off). S3 is
the whole run from a clean clone (``s3_signoff.rst``).

Scan-input hold
---------------

In S2 the chain-0 head was ``u_core.log_values[35]_reg``, a ``clk``-domain flop. Its SCD
pin is reached from ``rx_data[0]`` in every mode. In shift and capture the path needs
about 4.3 ns at the slow corner to hold behind the clock tree's insertion. In func mode it
is an ``rx_clk``-to-``clk`` crossing, bounded at 10 ns from the ``rx_clk`` edge, and the
4.5 ns input budget leaves it about 5.15 ns. The pad and the delay cells fall about 1.4 ns
slower than they rise, so the two needs did not overlap, and the ECO's functional round
shortened what the test-mode sessions had added::

    0.2706    0.7538 ^ hold13098/X (sg13g2_buf_16)
    0.5380    3.1975 ^ eco_shift_input_delay_013068/X (sg13g2_dlygate4sd3_1)
    -0.774   slack (VIOLATED)     shift, slow

Attempts, in order:

1. A bound of two periods on the scan inputs' paths to ``clk``-domain SCD pins in func
   mode (commit 7c5931c), since ``scan_en`` is held low there and no flop selects SCD.
   T1 met hold in every mode with it, but the limits bound every ``set_max_delay`` at one
   core period, and ``signoff run --only sdc,exceptions,constrained`` on the S2 layout
   failed it::

       FAIL  sdc          33 of 34 items passed, 605 s
               fail limits/func: set_max_delay: 20 (at most 10)

   It was withdrawn before any full run used it.
2. Chain heads in the ``rx_clk`` domain (commit 0a5b930). Chain i now starts at
   ``u_core.u_link_rx.in_data[i]_reg``, the link input register of ``rx_data[i]``, which
   placement already holds beside that pad. Its SCD pin shares the pad's path with its D
   pin, so in func mode both are ``rx_clk`` paths with the link's input budget (about
   8.4 ns at the slow corner) and the same hold need, and the test-mode delay fits. The
   chains stay at 601 or 602 flops, with one more lockup latch in chain 0 (30 in all).

S1's fix (delay cells on test-input pins and hold repair) was the first attempt at this
class and S2's 0.3 ns window the second, so the chain heads are the third.

Slew and capacitance
--------------------

S2's 3 slew and 8 capacitance misses were all on nets that no repair after routing had
touched. Their extracted load was over the limit in the ECO's own extraction (``_32253_``
0.314 pF from driver ``_40342_`` in the routed, first-round and final SPEF alike), but
``repair_design`` judges each net on its global-route estimate, which read these a third
lighter, so neither ECO round saw them. The ECO now reads the limits off the extracted
wires before ``repair_design`` in each round, with ``report_check_types``, and repairs
every pin within 10% of its limit at the slow corner: a stronger drive of the same cell
(36 drivers on the S2 database), or a buffer beside an SRAM output.

T1 cleared every S2 miss but left a new one, ``u_core.u_fb0.u_macro/A_ADDR[6]`` at
1.71 ns against 0.595. Its first-round repair buffer had been put on the net's straight
line across FB0 and legalized about 160 um away past the far side of the SRAM::

    wire13441/X output (sg13g2_buf_1) (980, 2334)
    u_core.u_fb0.u_macro/A_ADDR[6] input (RM_IHPSG13_1P_1024x64_c2_bm_bist) 0.0120 (839, 1954)

Each new cell on an SRAM or its halo is now moved out across the nearest edge, at the
SRAM pin that it connects to, before legalization (45 cells in T2's first round). T2 then
left two SRAM pins over (``u_core.u_lb1.u_macro/A_BIST_WEN`` 0.964 ns and
``u_core.u_fb0.u_macro/A_BIST_ADDR[5]`` 0.749 ns against 0.595), both on long nets whose
driver the second round had made stronger without effect, since the wire sets their
slew. An SRAM input within 10% of its slew limit now gets a buffer beside it instead
(commit 73c9749).

===================================  ===========  ===========  ===========  ===========
item, slow corner                    S2           T1           T2           T3
===================================  ===========  ===========  ===========  ===========
slew misses                          3            1            2            0
capacitance misses                   8            0            0            0
setup WNS, func                      +0.190 ns    +0.257 ns    +0.251 ns    +0.111 ns
scan-input hold, shift               -0.774 ns    met          -0.772 ns    -0.775 ns
===================================  ===========  ===========  ===========  ===========

T2 and T3 ran on S2's chains, so their scan-input hold stays as in S2; the chain heads take
effect from the scan stage on.

Whole runs
----------

S3 (``s3_run.rst``) built the chain heads from the scan stage on, and the ECO of 73c9749.
Hold passed in every mode at every corner, and one slew miss was left: the second round's
``repair_design`` had put a buf_1 270 um from ``u_core.u_lb1.u_macro/A_BIST_ADDR[5]``
(0.645 ns against 0.595). The ECO now ends with a round on the second round's extracted
wires that repairs only pins near a limit, and hold (commit 96b7754). S4 ran that ECO on
S3's routed database and passed every item.

=====================================  ===========  ===========  ===========
item, slow corner unless named         S2           S3           S4
=====================================  ===========  ===========  ===========
scan-input hold, shift and capture     -0.774 ns    met          met
hold WNS over modes, fast              -0.375 ns    +0.026 ns    +0.026 ns
slew misses                            3            1            0
capacitance misses                     8            0            0
setup WNS, func                        +0.190 ns    +0.281 ns    +0.281 ns
=====================================  ===========  ===========  ===========

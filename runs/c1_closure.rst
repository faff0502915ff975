C1: closing the items of run S1 on the 56% outline
==================================================

Run S1 left seven items open (``s1_signoff.rst``). This record gives, class by class, the
tool's lines, the cause, the fix and the figures before and after. "Before" is run S1.
D1 is the working build of the flow of commit 664e0cd (placement to GDS at eight threads),
judged by ``signoff run --only clocks,electrical,routing,lvs,crossings,slack``. S2 is the
whole run from a clean clone (``s2_signoff.rst``).

Outline
-------

The locked limits fix the outline at a 2,026.08 um core (67 steps of 30.24 um) in a
2,751.84 um die. ``flow/floorplan.tcl`` now takes the step nearest to the 56% size instead
of rounding up, and ``flow/check_floorplan.py`` checks both sides. On the S1 database the
check fails, as it should::

    FAIL  die 2782.08 x 2782.08 um, core 2056.32 x 2056.32 um (specified 2751.84 and 2026.08)
    FAIL  61 signal port pin shapes above Metal5

The SRAM rows, halos, channels and strips kept their sizes, so the two bands lost 30 um of
height between them (band U 234.4 um, band L 257.9 um). We judged the new floorplan at
placement before routing anything:

============  ===========  ===========
region        S1 density   D1 density
============  ===========  ===========
north strip   26.2%        33.1%
band U        40.1%        40.5%
band L        38.6%        40.5%
west column   35.5%        39.3%
east column   34.3%        36.1%
south strip   29.7%        35.0%
============  ===========  ===========

Every region stays under the 45% that the architecture allows before the clock tree, and
global routing had no overflow, so the log stage stayed in band L. The north strip and the
west column grew because the link input registers now sit there by their pads.

Output link and port-register skew
----------------------------------

S1 had ``tx_data[15]`` 0.790 ns late and the tx registers clocked up to 1.60 ns after the
mean, far from their pads::

    5.855 ^ u_core.tx_data[15]_reg/CLK (sg13g2_sdfrbpq_1)
    6.931 ^ u_core.tx_data[15]_reg/Q (sg13g2_sdfrbpq_1)

Placement now puts every register on a pad path beside its pad before global placement
(the tx and ``irq`` registers with the scan muxes of ``tx_data[7:0]``, the ``spi_miso``
register, the ``tx_clk`` gate and the link input registers), and holds them there. The
clock tree stage clocks each group from a branch of its own: a root buffer and a leaf for
every eight registers, hung on the tree buffer that brings the group to its domain's mean
arrival, measured and chosen again once the branch is legalized. The ``tx_clk`` gate hangs
on the branch's input, so the forwarded clock and its data share their insertion delay. The
``tx_clk`` pad rises slower than a data pad falls, so data that would miss hold against
``tx_clk`` at the fast corner gets delay cells in front of its pad, with the fast corner
alone loaded (29 cells at the clock tree stage in D1). The clock muxes' test inputs hang on
the clk tree buffers that put the link and SPI domains at the clk mean in test mode.

==========================================  =======================  ===================  =========
item                                        S1                       D1                   S2
==========================================  =======================  ===================  =========
``tx_data`` setup, func, slow               -0.790 ns                met                  met
port skew, func, clk (limit 0.5 ns)         1.601 ns                 0.371 ns             0.392 ns
port skew, func, rx_clk                     0.845 ns                 0.258 ns             0.272 ns
port skew, capture, clk                     1.624 ns                 0.413 ns             0.456 ns
==========================================  =======================  ===================  =========

Capture-mode outputs
--------------------

In capture the outputs were timed against ``clk`` at 40% of 10 ns and missed by 5.647 ns.
The chip forwards ``clk`` on ``tx_clk`` in test mode too, so the tester strobes the
captured outputs on ``tx_clk`` as the module FPGA does. ``constraints/capture.sdc`` now
times them against ``tx_clk`` at 40% of its period, and shift keeps them against ``clk`` at
40% of 40 ns. The specification ("Clocks and test") and the integration notes state the
tester timing. Capture outputs were met in D1 and in S2.

Scan-input hold
---------------

S1 missed hold by 2.906 ns from ``rx_data[1]`` to the SCD pin of its chain head, since
input ports were left out of hold repair. The test-mode sessions of the clock tree stage
and the ECO now put a delay cell in front of each register pin that an input reaches
within 0.3 ns of a hold miss (the chain heads' SCD pins, the SPI and link input
registers), which takes the path off the port net, and hold repair then adds what is still
missing. The chain heads already sat next to their scan-in pads. In D1 the cells went in
only below zero slack, and the routed path came out 0.244 ns short, since the delay cell's
extracted delay was under its estimate::

    0.547    3.772 ^ eco_shift_input_delay_013002/X (sg13g2_dlygate4sd3_1)
    0.000    3.773 ^ u_core.log_values[35]_reg/SCD (sg13g2_sdfrbpq_1)
   -0.234   slack (VIOLATED)

hence the 0.3 ns window. In S2 one endpoint still missed, by 0.774 ns at the slow corner
(``rx_data[0]`` to ``u_core.log_values[35]_reg/SCD``): the ECO's functional round, which
runs after the test-mode sessions, resized two of its delay cells into buffers, because
in func mode the same pin is timed from ``rx_data[0]`` against the 10 ns rx_clk-to-clk
bound and missed it by 1.445 ns at the start of that round. This item stays open; a lockup
latch at each chain head clocked from the clk pad would remove the test-mode hold need. A trial with a 0.2 ns hold margin on every test-mode path instead
added 3,100 cells to the shift paths and was dropped. The scan shift simulation through
all eight chains ran again on the S2 netlist (``SCAN SHIFT PASS: 8 chains, 1235 bits each``).

The same capture-mode hold delay on ``spi_mosi`` broke its functional setup in D1
(-0.982 ns), since the SPI inputs may change until 16 ns after the falling edge and leave
4 ns to the rising one. Three delay cells ahead of the SPI clock mux's functional input
clock the SPI domain 1.8 ns later in functional mode, where the crossings are bounded
without clock latency and the ``spi_miso`` budget has over 6 ns to spare.

Register paths after routing
----------------------------

D1 met setup at global route (+0.019 ns) and lost 0.7 ns on the charge-sharing and log
paths of band L after detailed routing. Its ECO repaired those on extracted parasitics,
but the slew and capacitance buffers it added came out 0.9 ns slower once routed::

   0.576   12.322 ^ fanout13138/X (sg13g2_buf_1)
   0.609   12.931 ^ fanout13136/X (sg13g2_buf_1)
  -0.910   slack (VIOLATED)      u_core.u_charge_share.product[93]_reg to u_core.cs_counts[16]_reg

Global route and the ECO now repair setup with a 0.3 ns margin, and the ECO runs a second
round on the extracted wires of the first round's buffers. A trial ECO of this kind on the
D1 database ended with one antenna violation after its two antenna rounds, so each repair
round now allows four.

Slew and capacitance
--------------------

S1 left 72 slew misses at the slow corner (worst 5.03 ns against 2.51 at
``u_core.fb_processing[1]_reg/D``) and 10 capacitance misses at the fast corner, on long
nets that no stage after routing repaired. The ECO now runs ``repair_design`` with the
extracted parasitics (margins of 20%) in both rounds, after global route does so with the
global-route estimate. D1, with one round and 10% margins, still had 5 slew misses at the
SRAM BIST address pins of FB0 (0.886 ns against 0.595) and 19 capacitance misses at the
slow corner (worst 350.9 fF against 300 at ``u_core.cal0_rdata[12]_reg/Q``). S2, with
the two-round ECO, has 3 slew misses (worst ``u_core.u_lb1.u_macro/A_BIST_EN`` 1.043 ns
against 1.0) and 8 capacitance misses (worst 323.5 fF against 300), all at the slow
corner. They stay open.

Port pins
---------

The bond-pad step drew each port pin on TopMetal2. The pad-ring stage now moves each
signal port's pin to its I/O cell's Metal5 pad-pin strip, where KLayout also writes its
label. D1 passed ``routing`` (top layer) and ``lvs`` (27 of 27) with the pins there.

Mutants
-------

S1 caught 27 of 30 and 17 of 20. A chip reset during BIST now checks the three calibration
collars' address step, which catches the collar address mutant (28 of 30, 17 of 20). The
five survivors of the default draw are argued in ``tb/README.rst``: three change no pin,
and two (the core reset synchronizer's first stage stuck at 1, and ``take`` never reset)
change a pin in a way the specification does not fix to the cycle.

What was not checked
--------------------

D1 ran no DRC, power, drop, bench or logic checks, and its ECO was the one-round version.
The two-round ECO was tried once on the D1 database and stopped on the antenna check, so
S2 is its first complete run.

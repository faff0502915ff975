Cryolite-SBE integration notes
==============================

Cryolite-SBE sits on the module board between the front-end die and the module FPGA. It is
one flat chip with a square ring of 81 pads. Count frames come in on a 32-bit link with its
own forwarded clock, results leave on a 16-bit link with a forwarded copy of the core clock,
and an SPI slave carries control, calibration and status. The pin functions, the pad order
and the register map are in the interface description (Cryolite-SBE interface, sections
"Pins", "Pad ring" and "Registers"). These notes collect what the board, the package and
the tester need besides.

Figures measured on a layout come from run S4, the record run of release 1.0 at the frozen
outline below (``runs/s4_signoff.rst``). The release run S5 rebuilt that layout from an
empty build folder to the same figures (``runs/s5_release.rst``). Release 1.1 keeps that
outline, pad ring and placement and rebuilds only the clock trees, so its power, drop and
pad currents below come from its release run S8 (``runs/s8_release.rst``).

Outline and pads
----------------

The outline was fixed at RTL freeze. The core side is a whole number of 30.24 um steps (the
common multiple of site width and row height), and so is the margin to the die edge.

==========================  ============================================================
item                        size
==========================  ============================================================
die                         2,751.84 um square (7.573 mm2)
core                        2,026.08 um square, 67 steps of 30.24 um
margin on each side         362.88 um (12 steps), the 70 um seal ring offset, 70 um bond
                            pad, 180 um pad cell and 35 um to the core ring rounded up
pad cell                    80 um wide, 180 um deep
bond pad                    70 um square, outside its pad cell
pad row on each side        2,111.84 um, the die side less 320 um at each corner
==========================  ============================================================

The floorplan spreads the pads of each side evenly over its pad row and snaps each to
1 um, so the pitch is the row length divided by the pad count. The bond pads follow the
same pitch, and ``doc/pad_list.csv`` gives every bond-pad centre of run S5 (the same as S4).

=======  ====  =======  ==============  ==========  ====================
side     pads  signals  core supplies   IO supply   pitch um (run S4)
=======  ====  =======  ==============  ==========  ====================
west     23    17       2 VDD, 2 VSS    1 pair      91.82 (91 to 92)
north    21    17       1 VDD, 1 VSS    1 pair      100.56 (100 to 101)
east     23    19       1 VDD, 1 VSS    1 pair      91.82 (91 to 92)
south    14    8        2 VDD, 2 VSS    1 pair      150.85 (150 to 151)
=======  ====  =======  ==============  ==========  ====================

The closest bond pads are on the west and east sides, with about 22 um between neighbours.

Clocks and resets
-----------------

The three input clocks are mutually asynchronous, and the board needs no phase relation
between them.

============  =====  ============  ===================================================
clock         side   frequency     source and use
============  =====  ============  ===================================================
``clk``       south  100 MHz       from the board, clocks the core, the SRAMs and the
                                   output link
``rx_clk``    west   100 MHz,      forwarded by the front-end die with the link data,
                     within 100    clocks only the input registers and the FIFO write
                     ppm of        side
                     ``clk``
``spi_sclk``  south  up to 25 MHz  from the SPI master, clocks the SPI shift logic and
                                   holding register
``tx_clk``    east   100 MHz       output, ``clk`` passed through a clock gate and a
                                   30 mA pad, running from reset while CTRL.TX_CLK_ON
                                   is set
============  =====  ============  ===================================================

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in each
clock domain. Each domain therefore leaves reset on the second edge of its own clock after
``rst_n`` rises, so ``rx_clk`` must run for the link receiver to come out of reset. An SPI
access that ends before the third ``spi_sclk`` edge after the release is ignored. The link
and pipeline resets are register bits, described in the specification's "Resets" section.
``test_mode`` and ``scan_en`` must be held low in normal operation.

Timing at the pins
------------------

Every budget is taken at the pins, with the clock at its own pin. Every output drives a
board load of 5 pF, and every input is driven as by an ``sg13g2_buf_4`` cell. Sign-off adds
0.3 ns of setup and 50 ps of hold uncertainty and 5% on-chip variation.

===================================  =======================  ==================================
pins                                 reference edge           budget
===================================  =======================  ==================================
``rx_data[31:0]``, ``rx_valid``      rising ``rx_clk``        valid from 0 to 4.5 ns after the
                                                              edge
``tx_data[15:0]``, ``tx_valid``      rising ``tx_clk``        change from 0 to 5.0 ns after the
                                                              edge, and the FPGA samples them
                                                              on the next edge
``spi_cs_n``, ``spi_mosi``           falling ``spi_sclk``     valid from 0 to 16 ns after the
                                                              edge, on which the master
                                                              changes them in mode 0
``spi_miso``                         rising ``spi_sclk``      launched on a rising edge, and
                                                              the master keeps 16 ns before
                                                              the next rising edge
``irq``                              rising ``clk``           8.0 ns outside the chip, within
                                                              two ``clk`` periods
===================================  =======================  ==================================

The output link and its clock use the same 30 mA pad cell and the same load, so the pad
delay largely cancels between ``tx_clk`` and the data. ``irq`` is updated only on every second
core cycle, and the FPGA synchronizes it.

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge), most
significant bit first, at up to 25 MHz. A write is 24 bits long and a read 32 bits, with
eight dummy bits before the data. Two accesses must be at least 16 ``spi_sclk`` periods
apart, counted from the last bit of the first. ``spi_miso`` is always driven, low outside
the data bits of a read.

Supplies
--------

The core runs from VDD and VSS, and the pad ring from IOVDD and IOVSS. Timing is signed off
from 1.08 V to 1.32 V on VDD with 3.0 V to 3.6 V on IOVDD, over -40 C to 125 C. Power and
drop are taken at the typical corner (1.2 V, 3.3 V, 25 C).

At the power-virus load (frames at 45 kHz, both links busy, every SRAM running and every
multiplier operand bit toggling) run S8 of release 1.1 drew 125.3 mW, against 150.7 mW in
release 1.0 (run S4). The pads took 52.0 mW of it, and the core rails carried the other
73.3 mW, which is 61.1 mA in each of VDD and VSS. The records are ``runs/s8_virus.rst``
and ``runs/s4_virus.rst``.

=======  =====  ===========================  ===========  =====================================
rail     pads   worst static drop, run S8    at 1.25 x    location in run S8
=======  =====  ===========================  ===========  =====================================
VDD      6      5.75 mV (0.479%)             0.599%       (982.0, 1909.4) um, band U, 44.9 um
                                                          below FB0
VSS      6      5.26 mV (0.439%)             0.548%       (1448.2, 1844.6) um, band U, 109.6 um
                                                          below FB1
IOVDD    4      not analysed
IOVSS    4      not analysed
=======  =====  ===========================  ===========  =====================================

The limit is 2% per rail at 1.25 times the virus power. The sign-off leaves the pads' own
current out of the drop analysis and does not split the pad power between IOVDD and the
core rails, so we give no IO current. The current into each core pad in run S8 was:

=========  =======  =======  =========  =======  =======
side       VDD pad  mA       side       VSS pad  mA
=========  =======  =======  =========  =======  =======
west       west0    7.9      west       west0    7.9
west       west1    15.2     west       west1    17.2
north      north0   12.1     north      north0   12.6
east       east0    17.9     east       east0    19.8
south      south0   3.2      south      south0   1.3
south      south1   4.8      south      south1   2.2
=========  =======  =======  =========  =======  =======

The east pair, near band L and the east column, carries the most. In run S8 band U drew
15.6 mW, band L 15.1 mW and the east column 10.0 mW, while the south strip drew only
5.3 mW, so the south pairs carry little.

Test mode
---------

With ``test_mode`` high the clock muxes put the ``rx_clk`` and ``spi_sclk`` domains on
``clk``, the reset synchronizers are bypassed and ``scan_en`` opens every clock gate. The
tester holds ``rst_n`` high and ``spi_cs_n`` low through shift and capture, because both
clear registers asynchronously.

================  ==================================================================
pins              use in test mode
================  ==================================================================
``test_mode``     high for the whole test
``scan_en``       high to shift, low to capture
``rx_data[7:0]``  scan inputs of chains 0 to 7
``tx_data[7:0]``  scan outputs of chains 0 to 7, while ``test_mode`` and ``scan_en``
                  are both high
``clk``           shift at 25 MHz, capture at 100 MHz
``tx_clk``        ``clk`` forwarded, as in normal operation
================  ==================================================================

Run S4 has eight chains of 601 or 602 flops (4,814 in all) with 30 lockup latches, which
add no shift cycle. A load therefore takes 602 shift cycles, 24.08 us at 25 MHz. Chain i
starts at the link input register of ``rx_data[i]``, beside that pad.

========  =========================  ===========================================
mode      inputs                     outputs
========  =========================  ===========================================
shift     against ``clk``, 40% of    against ``clk``, 40% of 40 ns (16 ns)
          40 ns (16 ns)
capture   against ``clk``, 40% of    against ``tx_clk``, 40% of its 10 ns period
          10 ns (4 ns)               (4 ns)
========  =========================  ===========================================

An input may change up to 40% of the period after the clock edge at its pin, and an output
must be valid 40% of the period before the next edge. In capture the tester strobes the
outputs on ``tx_clk``, as the module FPGA does, since the chip still forwards ``clk`` there.
In shift the ``tx_clk`` gate is held open, but in capture it follows CTRL.TX_CLK_ON like
any other register bit. The pattern generator must therefore load that bit with 1.

Known limits
------------

==============================  ================================================================
limit                           figure
==============================  ================================================================
core clock                      100 MHz at the slow corner (1.08 V, 125 C)
frame rate                      at least 45 kHz sustained (45.005 kHz on the run S4 bench).
                                A frame that finds no free frame buffer is dropped and
                                counted.
latency                         at most 2,160 core cycles from the last count to the last
                                result (2,115 cycles to the ``irq`` pin on the run S4 bench)
input bursts                    2,049 words each, ``rx_valid`` low for at least one cycle
                                between them. The link has no retransmission, and a frame
                                with a CRC or framing error is dropped.
SPI                             25 MHz at most, 16 ``spi_sclk`` periods between accesses
memory test                     accepted only with link input disabled and every buffer
                                free. It leaves the SRAMs undefined, so calibration must be
                                uploaded again.
output pads                     the Liberty limit of the 30 mA pads is 2.6 pF and of the
                                16 mA pads (``irq``, ``spi_miso``) 2.1 pF at the slow corner,
                                below the 5 pF board load, which their delay tables still
                                cover
static drop                     2% per rail at 1.25 times the virus power (0.599% on VDD
                                and 0.548% on VSS in run S8)
layers                          signals on Metal1 to Metal5, the grid on TopMetal1 and
                                TopMetal2
==============================  ================================================================

Runs S4 and S5 (release 1.0) and S8 (release 1.1) signed off with every check passed. One
limit of the hand-off views remains. The die's Liberty model has no path from ``clk`` to
``tx_clk``, so the output link cannot be timed from it, and the netlist with SPEF serves
there. Its setup arcs also leave out the 5%
derate, which makes ``rx_data`` about 0.6 ns optimistic against the flat timing.

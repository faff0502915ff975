Cryolite-SBE interface
======================

This is what the module FPGA, the front-end die and a test system see of Cryolite-SBE: its
pins, their timing, the SPI registers, and the outcome wherever two requests meet on one
register or resource. The data formats and the arithmetic are in the specification
(``doc/spec.rst``).

Pins
----

Every signal pin has its own pad cell. Inputs use ``sg13g2_IOPadIn``; the output link uses
``sg13g2_IOPadOut30mA`` and ``irq`` and ``spi_miso`` use ``sg13g2_IOPadOut16mA``.

==================  =====  =====  ==========================================================
pin                 dir    side   function
==================  =====  =====  ==========================================================
``rx_clk``          in     west   forwarded link clock, 100 MHz
``rx_data[15:0]``   in     west   link data, low half; ``rx_data[7:0]`` are also scan inputs
``rx_valid``        in     north  link word valid
``rx_data[31:16]``  in     north  link data, high half
``tx_clk``          out    east   forwarded output clock, ``clk`` passed through a gate
``tx_valid``        out    east   output word valid
``tx_data[15:0]``   out    east   output data; ``tx_data[7:0]`` are also scan outputs
``irq``             out    east   level interrupt, active high
``clk``             in     south  core clock, 100 MHz
``rst_n``           in     south  chip reset, active low, asynchronous assertion
``spi_sclk``        in     south  SPI clock, up to 25 MHz
``spi_cs_n``        in     south  SPI chip select, active low
``spi_mosi``        in     south  SPI data in
``spi_miso``        out    south  SPI data out, always driven
``scan_en``         in     south  scan shift enable, low in normal operation
``test_mode``       in     south  test mode, low in normal operation
==================  =====  =====  ==========================================================

Timing at the pins
~~~~~~~~~~~~~~~~~~

All budgets count from the clock at its pin, with 5 pF of board load on every output.

==========================  =======================================================
interface                   budget
==========================  =======================================================
``rx_data``, ``rx_valid``   valid from 0 to 4.5 ns after the rising ``rx_clk`` edge
``tx_data``, ``tx_valid``   the FPGA sees them valid from 0 to 5.0 ns after the rising
                            ``tx_clk`` edge at the pins, and samples on the next edge
``spi_cs_n``, ``spi_mosi``  valid from 0 to 16 ns after the falling ``spi_sclk`` edge
``spi_miso``                valid 16 ns before the rising ``spi_sclk`` edge that samples it
``irq``                     8.0 ns external budget within two ``clk`` periods
scan inputs                 valid from 0 to 40% of the period after the rising ``clk`` edge
scan outputs, shift         valid from 0 to 16 ns (40% of 40 ns) after the rising ``clk`` edge
scan outputs, capture       valid from 0 to 4 ns (40% of 10 ns) after the rising ``tx_clk``
                            edge, as the tester strobes them on ``tx_clk``
==========================  =======================================================

Pad ring
~~~~~~~~

The ring holds 81 pads: 61 signal pads, six core VDD and six core VSS pads, and four IOVDD
and four IOVSS pads. The link input pads sit around the north-west corner, with ``rx_clk``
at the top of the west side.

=======  =====  ===============================================================
side     pads   order (west and east bottom to top, north and south left to right)
=======  =====  ===============================================================
west     23     IOVSS, IOVDD, VSS, VDD, VSS, VDD, ``rx_data[15]`` down to
                ``rx_data[0]``, ``rx_clk``
north    21     ``rx_valid``, ``rx_data[16]`` to ``rx_data[31]``, VDD, VSS, IOVDD,
                IOVSS
east     23     IOVSS, IOVDD, ``irq``, VSS, VDD, ``tx_data[0]`` to ``tx_data[7]``,
                ``tx_valid``, ``tx_clk``, ``tx_data[8]`` to ``tx_data[15]``
south    14     VDD, VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                ``clk``, ``rst_n``, IOVDD, IOVSS, ``scan_en``, ``test_mode``, VSS, VDD
=======  =====  ===============================================================

The floorplan script places the pads in this order and spreads each side evenly.

SPI access
----------

The SPI slave works in mode 0, most significant bit first, one access per ``spi_cs_n``
low period.

===========  ==================================================================
access       bits on ``spi_mosi`` (and ``spi_miso``)
===========  ==================================================================
write        command byte {0, address[6:0]}, then data[15:0]
read         command byte {1, address[6:0]}, eight dummy bits, then data[15:0]
             on ``spi_miso``, sampled by the master on rising edges 17 to 32
===========  ==================================================================

``spi_miso`` is low outside the data bits of a read. Two accesses must be at least 16
``spi_sclk`` periods apart, counted from the last bit of the first. A write takes effect
within four core cycles of its last bit, even when ``spi_cs_n`` rises right after it.

Registers
---------

Registers are 16 bits wide. Unmapped addresses read as zero and ignore writes, and reserved
bits read as zero. Reset values apply after ``rst_n``.

=======  ===================  ======  =======  =================================================
addr     name                 access  reset    function
=======  ===================  ======  =======  =================================================
0x00     ID                   R       0x5BE1   chip identifier
0x01     CTRL                 RW      0x0008   bit 0 LINK_ENABLE, bit 1 LINK_RESET, bit 2
                                               PIPE_RESET, bit 3 TX_CLK_ON
0x02     COMMAND              W       0        bit 0 APPLY_COEFFS, bit 1 BIST_START; reads 0
0x03     STATUS               R       0        see below
0x04     IRQ_STATUS           RW1C    0        see below; writing 1 clears a bit
0x05     IRQ_ENABLE           RW      0        one enable per IRQ_STATUS bit
0x06     FRAMES_IN            R       0        good frames received
0x07     FRAMES_OUT           R       0        output frames sent
0x08     CRC_ERRORS           R       0        bursts with a CRC error
0x09     FRAMING_ERRORS       R       0        bursts with a framing error
0x0A     DROPPED              R       0        frames dropped (see below)
0x0B     BIST_RESULT          R       0        bits 8:0 fail flag of FB0, FB1, LB0, LB1, CAL0,
                                               CAL1, CAL2, OB0, OB1 (FB0 in bit 0)
0x0C     CLIPPED              R       0        pixels with a clipped result (see below),
                                               cleared by ``rst_n`` only
0x10     ALPHA01              RW      0        bits 11:0, shadow coefficient, Q0.12
0x11     ALPHA02              RW      0        as above
0x12     ALPHA03              RW      0        as above
0x13     ALPHA12              RW      0        as above
0x14     ALPHA13              RW      0        as above
0x15     ALPHA23              RW      0        as above
0x16     BETA0                RW      0        as above
0x17     BETA1                RW      0        as above
0x18     BETA2                RW      0        as above
0x19     BETA3                RW      0        as above
0x20     CAL_DATA0            RW      0        staged ref0 (CAL0 bits 15:0)
...      ...                                   CAL_DATA1 to CAL_DATA3: ref1 to ref3
0x24     CAL_DATA4            RW      0        staged M00 (CAL1 bits 15:0)
...      ...                                   CAL_DATA5 to CAL_DATA7: M01 to M03
0x28     CAL_DATA8            RW      0        staged M10 (CAL2 bits 15:0)
...      ...                                   CAL_DATA9 to CAL_DATA11: M11 to M13
0x2C     CAL_WRITE            W       0        bits 9:0 pixel, bits 15:10 are ignored; writes
                                               the staged words; reads 0
0x2D     CAL_READ             W       0        bits 9:0 pixel, bits 15:10 are ignored; reads
                                               into CAL_READBACK; reads 0
0x30     CAL_READBACK0        R       0        read-back, same layout as CAL_DATA0
...      ...                                   CAL_READBACK1 to CAL_READBACK11 at 0x31 to 0x3B
=======  ===================  ======  =======  =================================================

The counters (FRAMES_IN to DROPPED, and CLIPPED) are 16 bits and wrap. Only ``rst_n``
clears them, and neither CTRL.LINK_RESET nor CTRL.PIPE_RESET does. Coefficient
registers hold 12 bits and read back bits 15:12 as zero.

CLIPPED counts the pixels whose A0 or A1 is 32,767 or -32,768 (0x7FFF or 0x8000), once per
pixel. It counts a pixel two core cycles after the cycle in which the pixel's results are
written to the output buffer, so it includes the pixels of a frame that a pipeline reset
drops later. CLIPPED is new in release 1.2. Releases 1.0 and 1.1 read 0 at 0x0C, as at any
unmapped address.

STATUS
~~~~~~

=======  ===============  ================================================================
bits     field            meaning
=======  ===============  ================================================================
1:0      FB0_STATE        0 free, 1 receiving, 2 full, 3 processing
3:2      FB1_STATE        as FB0_STATE
5:4      OB0_STATE        0 free, 1 filling, 2 full, 3 sending
7:6      OB1_STATE        as OB0_STATE
8        PIPE_BUSY        a frame is being processed
9        TX_BUSY          the serializer is sending
10       BIST_BUSY        BIST is running
11       BIST_DONE        a BIST run has finished since reset
12       BIST_FAIL        the last run found a fault (any bit of BIST_RESULT)
13       APPLY_PENDING    a coefficient set waits for the next frame
14       CAL_BUSY         a calibration write or read-back is pending
=======  ===============  ================================================================

IRQ_STATUS
~~~~~~~~~~

=======  =================  ============================================================
bit      name               set when
=======  =================  ============================================================
0        FRAME_OUT          the CRC word of an output frame has been sent
1        CRC_ERROR          a burst had the right length and a wrong CRC word
2        FRAMING_ERROR      a burst had a length other than 2,049 words
3        DROPPED            a frame was dropped
4        BIST_DONE          a BIST run ended
5        BIST_REFUSED       BIST_START was refused
6        CAL_REFUSED        CAL_WRITE or CAL_READ was refused during BIST
7        FRAME_PROCESSED    the last result of a frame was written to its output buffer
=======  =================  ============================================================

A frame is dropped, and DROPPED counts it once, when its burst starts while link input is
disabled or no frame buffer is free, when a link reset frees its frame buffer during
reception, or when a pipeline reset frees it during processing.

Where requests meet
-------------------

================================  ========================================================
case                              outcome
================================  ========================================================
SPI write and the same            The SPI write is made in its cycle. Events that set
register's hardware update        IRQ_STATUS bits in the cycle of a write-1-to-clear keep
                                  their bit set. Counters count every event.
two events in one cycle           Each sets its own IRQ_STATUS bit and counter. A frame
                                  that is dropped counts once in DROPPED.
CAL_WRITE and a fetch of the      The fetch has the SRAMs in the first cycle of each slot.
same pixel                        The write is made in the next free cycle, and the first
                                  fetch of that pixel after the write sees the new words.
CAL_WRITE during BIST             Refused, IRQ_STATUS.CAL_REFUSED set, SRAMs unchanged.
CAL_DATA written while a          Not allowed by the access spacing: a calibration write
CAL_WRITE is pending              completes within four cycles, well before the next SPI
                                  access can end.
coefficient write during a frame  Goes to the shadow set only. The active set changes at
                                  the next hand-over after APPLY_COEFFS.
BIST_START during traffic         Refused unless every condition of the specification's
                                  "Memory test" holds; IRQ_STATUS.BIST_REFUSED set.
LINK_ENABLE set during BIST       Stored, but link input stays disabled until BIST ends;
                                  bursts that start during BIST are dropped and counted.
burst start when both frame       Dropped and counted; the burst is ignored to its end.
buffers are taken
link reset during reception       The receiving frame buffer is freed and the frame
                                  counted as dropped. A frame buffer that is full or
                                  processing is not touched.
link reset between bursts         Nothing is lost. A burst whose first word is sampled
                                  once the ``rx_clk`` side has left the reset is received.
                                  A burst still running at that moment is treated as in
                                  the specification's "Link receiver and framing".
pipeline reset during a frame     The processing frame buffer and the filling output
                                  buffer are freed and the frame counted as dropped.
                                  The serializer finishes a frame it is sending.
                                  CLIPPED keeps the frame's clipped pixels written to the
                                  output buffer before the reset takes effect. A result
                                  written in that cycle is not counted.
SPI read of CLIPPED in the cycle  The read returns the count before the increment, and
of an increment                   the next read includes it.
pipeline reset with a frame       The frame stays full and is handed over once the reset
waiting                           is cleared.
frame buffer full and pipeline    Hand-over in the order the frames became full. Output
busy                              frames leave in arrival order.
``rst_n`` during an SPI access    The access is ignored. An access whose last bit comes on
                                  the third ``spi_sclk`` edge after release or later is
                                  served. The data of a read that ``rst_n`` meets are
                                  undefined.
``spi_cs_n`` rising straight      The write is completed.
after a write's last bit
================================  ========================================================

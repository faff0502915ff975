Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each row below is a fault they showed with a concrete case, and the plan was fixed
for each. Rows S1 to S4 come from a second reading of the plan against the requirements.
Rows C1 to C5 come from a reading of the release 1.1 clock-tree plan against the released
sources and a clean rebuild of release 1.0. Rows E1 to E9 come from readings of the release
1.2 ECO plan against the released sources (E1 to E5 on release 1.1, E6 to E8 from the same
change planned on release 1.0), and rows E10 and E11 from the ECO's trial runs H1 and H2.
Rows L1 to L4 come from a report of frames lost by release 1.2's link receiver and from the
bench runs of its repair in release 1.3, and row L4's fix from a report of a frame lost
after long bursts by release 1.3.
The last column names the bench run (``+test=...``) or flow step that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The master raises ``spi_cs_n`` 20 ns after a write's last bit, before the ``clk``
       side has synchronized the request. The SPI logic is reset and the write is lost or
       lands as zero at address 0.
     - high
     - The access is copied on its last bit into a holding register that only ``rst_n``
       resets, and a request toggle is synchronized into ``clk``. Only the bit counter and
       shift register follow ``spi_cs_n``.
     - ``test=spi``: every write ends with ``spi_cs_n`` rising right after the last bit
       at 25 MHz and is read back.
   * - R2
     - Calibration is loaded before frames flow. Upload waited for the free cycle of a
       slot, but the gated pipeline ran no slots, so words were lost.
     - high
     - Upload uses any cycle in which the SRAMs are not fetched. The pipeline clock gate
       opens for a pending calibration access, and no SRAM clock is gated.
     - ``test=upload``: upload and read-back with no frames, and an upload during a frame.
   * - R3
     - BIST started in the gap between frames while framing still wrote a frame buffer
       and the serializer read an output buffer. March data left with a valid CRC.
     - medium
     - BIST is accepted only with link input disabled, no burst in reception, every buffer
       free, pipeline and serializer idle and no calibration access pending. Otherwise it
       is refused and flagged.
     - ``test=bist``: a start during traffic is refused with results unchanged, and a
       start with link input disabled runs.
   * - R4
     - Buffer ownership sat in the framing unit. A link reset during processing of frame
       N freed its buffer, frame N + 1 was written into it, and both were corrupted.
     - medium
     - The sequencer owns every buffer's state and only ``rst_n`` resets it. A link reset
       frees only a receiving buffer and a pipeline reset only the processing and filling
       buffers.
     - ``test=link_reset`` and ``test=pipe_reset``, each with an access in the first
       cycle after the reset.
   * - R5
     - The CAL2 row (west column, CAL2, two output buffers, channels, east column) was
       2,138 um wide in a 2,050 um core.
     - high
     - The width and height budget includes columns, 80 um channels and 40 um halos, and
       is redone from the measured area at each synthesis.
     - The floorplan script's row check, the placement check in CI, and the placed
       picture.
   * - R6
     - Stacked line buffers, both with pins north, left 10 um between the lower one's 342
       pins and the upper one, room for 48 tracks against 138 nets.
     - high
     - LB0 and LB1 sit side by side in one row, pins facing band U.
     - Floorplan check and global-route overflow after placement.
   * - R7
     - Band U was given framing, window, charge sharing and the log stage, about 16,000
       cells in 0.34 mm2, near full before scan and repair.
     - high
     - Bands are sized from their units' area at under 45% local density at freeze. The
       log stage moved to band L.
     - Local density per region in the placement report.
   * - R8
     - ``spi_miso`` launched on the falling edge had 3.7 ns for clock-to-output and pad,
       and the 16 mA pad alone takes 3.05 ns at 3 pF.
     - medium
     - ``spi_miso`` is launched on the rising edge on which the master samples, so it has
       a whole period less the 16 ns budget.
     - Func-mode timing of ``spi_miso`` at both corners, and SPI reads in ``test=spi``.
   * - R9
     - A register-driven ``tx_clk`` toggles at most every cycle, so 50 MHz, and a frame
       takes 4,098 cycles against a 2,222-cycle frame period.
     - medium
     - ``tx_clk`` is ``clk`` through a gate and the pad, a divide-by-1 generated clock on
       the port.
     - Func-mode timing of ``tx_data`` against ``tx_clk``, and ``test=workload``, which
       checks 45 kHz with every output word captured on ``tx_clk``.
   * - S1
     - BIST conditions were checked only at its start. Link input enabled again during
       the 10,000-cycle run let a frame be framed and handed over while its buffer
       listened to the BIST port, and a calibration upload was silently lost.
     - high
     - While BIST runs, link input stays disabled whatever LINK_ENABLE says, and
       calibration writes and reads are refused and flagged.
     - ``test=bist``: LINK_ENABLE written during BIST, a burst dropped and counted, and a
       refused CAL_WRITE.
   * - S2
     - The FIFO carried no end-of-burst mark. A burst of 2,050 words whose first 2,049
       formed a good frame was handed over on word 2,049, and a burst cut short left its
       buffer receiving until the next burst.
     - high
     - ``link_rx`` holds each word one ``rx_clk`` cycle and marks the last word of a
       burst. Framing judges and frees the buffer on that mark.
     - ``test=errors``: a 2,050-word burst and a cut burst, each followed by a good frame.
   * - S3
     - Coefficients written during traffic changed within a frame, and a pixel's three
       calibration words could be fetched between the uploads of CAL0 and CAL2.
     - medium
     - Coefficients go to shadow registers and are applied at the next hand-over after
       APPLY_COEFFS. A pixel's 192 bits are staged and written to all three SRAMs in one
       cycle.
     - ``test=upload`` (upload during a frame) and the coefficient run of the bench.
   * - S4
     - The SPI holding register left ``rst_n`` without synchronization to ``spi_sclk``, so
       an access ending near the release could capture some bits and not others.
     - medium
     - ``rst_n`` is released in the ``spi_sclk`` domain through a two-stage synchronizer,
       and an access whose last bit comes earlier is ignored.
     - ``test=chip_reset``: an SPI access across the reset release, then a normal access.
   * - C1
     - A trunk to each region clocks only the ungated registers. 2,254 of the 3,764
       ``clk`` registers that run in the virus window sit behind the one pipeline gate,
       whose tree drew 18.6 mW, so rebuilding the ungated tree alone leaves about 27 mW.
     - high
     - The pipeline gate is cloned for eight clusters of its registers, and the ``clk``
       tree reaches each clone as a sink.
     - Clock power by root in the tree-stage estimates (runs T1 and T5) and in runs S7
       and S8 (pipeline row of the clock report).
   * - C2
     - In capture the ``rx_clk`` and ``spi_sclk`` registers take ``clk`` through their
       muxes, so a shorter ``clk`` tree moves the ``clk`` mean away from them and can
       break the 0.5 ns port-register skew.
     - high
     - Each mux's test input is tapped where the muxed domain's port registers meet the
       ``clk`` mean, checked in the tree stage's tap report, and the test-mode hold
       delays on the paths between the domains are counted per mode.
     - Tap report of runs T1 to T7 (test rows) and the sign-off's port skew in capture
       in runs S7 and S8.
   * - C3
     - The tree-stage and global-route sessions load only the slow and fast views, which
       read clock power about 20% below the sign-off's typical corner.
     - medium
     - Tree-stage estimates load the typical views (``scripts/power_estimate.tcl``).
     - The estimates in ``runs/t1_clock_tree.rst``.
   * - C4
     - The first statement of release 1.0's figures counted every buffer 16 as tree
       power and missed the 498 repair repeaters and the 647 dummy loads.
     - medium
     - Clock power is summed by root from the sign-off's instance table over every cell
       of the network (``scripts/clock_report.tcl``).
     - Release 1.0's clock report (38.585 mW by root, equal to the sign-off's figure)
       and the by-root table of runs S7 and S8.
   * - C5
     - The wire-length repair after the tree cut RC-spaced repeaters back to under
       200 um.
     - medium
     - That repair is dropped. Only a clock pin far from a driver that cannot be sized up
       gets a leaf buffer of its own.
     - Repeater counts and trunk lengths per root in runs S7 and S8.
   * - E1
     - Copying the patched read cone into the database sweeps out the released read mux
       (the shadow, staging and read-back selection), and the frozen placement check
       counts every removed cell.
     - high
     - The change is additive: an AND-OR ahead of each ``spi_read_data`` D pin takes the
       counter bit when a read of 0x0C is served, where the released cone gives 0.
     - The frozen check's ``cells_removed`` of 0 in the record run of release 1.2.
   * - E2
     - An incremental route also moves neighbours and clock trunks, and a moved trunk
       shifts a whole subtree, while release 1.1 holds hold at +0.061 ns and capture skew
       at 0.310 of 0.5 ns (its one-net clock ECO alone moved a mean arrival by 0.036 ns).
     - high
     - Held-wiring route: only the changed nets are routed, the rest are held as special
       wiring. A held signal net or clock leaf that the router reports in the way is
       released and listed; clock nets above the leaves never are.
     - Every root's arrival, the port skew and hold compared with run S8's clock report in
       the run record of release 1.2.
   * - E3
     - With full leaves in the register file, one new leaf for the 16 counter flops drives
       16 loads, which is run S7's failure again, and lockup latches, reset and scan
       enable are held to fanout 8 as well.
     - high
     - One new buffer 4 leaf for each eight new flops, on a tree buffer with room, and new
       reset and scan-enable buffers; every net that gains a load is picked by query
       among the nets with room.
     - Fanout report of the ECO's repair stage and the sign-off's electrical check.
   * - E4
     - About 58 islands are needed for 150 um in a straight line, and 1% of the cells
       gives each fewer than the nine kinds of the mix.
     - medium
     - Island grid from the regions' sizes, a mix of twelve cells, and an island-list
       check (``eco/islands.py``) on the ECO database.
     - The island check among the own scripts of release 1.2's sign-off, and its bad
       input in ``tests/bad_inputs.sh``.
   * - E5
     - Release 1.1's goals of 26 and 139 mW would let the ECO give back up to 12 mW of
       clock power unseen, since a new configuration's record compares it only with its
       own first run.
     - medium
     - Goals of 14.10 and 127.8 mW, run S8's figures plus 2%.
     - The goals check of release 1.2's record and release runs.
   * - E6
     - Rerunning the post-route margin rounds over start cells resizes and moves them far
       from the change.
     - high
     - The margin rounds and the clock fanout stage are not rerun. A start path pushed
       over a limit gets the smallest fix, named in the run record.
     - The goal ``cells_moved`` of 0 and the frozen check's resized count.
   * - E7
     - A filler listed under ``[frozen] except`` fails the check, since fillers lie outside
       its comparison.
     - low
     - No except list.
     - The frozen check of release 1.2.
   * - E8
     - The first whole run of a new configuration cannot pass without ``--record``, and
       the floorplan check cannot judge a filled ECO layout.
     - medium
     - The record run comes first and the release run follows it. An ECO layout is judged
       by its island list, and the floorplan check stays on the placed database.
     - Record and release runs of release 1.2, ``scripts/signoff.sh``.
   * - E9
     - Without a check of its own the held-wiring route could leave a changed net
       unrouted (an incremental route after the spare stage left all 252 tie nets
       unrouted and reported nothing).
     - high
     - The splice fails on any changed net with two pins or more and no wiring in the
       scratch DEF, and the route stage fails on any violation left.
     - The route report of the ECO and the sign-off's routing check.
   * - E10
     - A new cell placed under held clock wiring on Metal1 or Metal2 cannot be reached
       without moving the clock net (run H1: two shorts against a level-6 trunk
       that no pass could clear).
     - high
     - Clock wiring on Metal1 and Metal2 is a placement blockage while new cells and
       spares are legalized.
     - Route passes of the ECO's trial runs and of the record run.
   * - E11
     - Tie nets on Metal1 and Metal2 alone meet held Metal2 signal wiring over the islands
       (run H2: 1,089 violations against 464 held nets after one router iteration).
     - high
     - The held signal nets in the way are released, listed and routed with the signal
       nets on Metal2 to Metal5.
     - Route report of the record run (released nets and the tie passes).
   * - E12
     - Release 1.1's scan-enable net of the clock gates' SCE pins has 15 loads, the eight
       pipeline clock gates across the core and seven scan flops, over the fanout limit of
       8 that the reset and scan-enable nets keep (found by the ECO's fanout check in run
       H3, which passed release 1.1's sign-off).
     - medium
     - One buffer 4 beside the net's driver takes the eight clock gates and their antenna
       diodes; the net is held constant in every mode, so no timed path crosses it.
     - ECO cell report (loads before and after) and the repair stage's fanout check on the
       changed nets in run S11.
   * - L1
     - One-word bursts at the least gap with ``rx_clk`` equal to ``clk``: each taken one
       costs three core cycles (the read and a two-cycle pause) against two ``rx_clk``
       cycles on the link, so the FIFO fills after eleven of them, words and their burst
       marks are discarded, and the good frame after twelve is lost.
     - high
     - ``frame_rx`` reads in every cycle in which the FIFO is not empty, and a one-word
       burst fails framing in the cycle of its take.
     - ``test=errors``: 100 one-word bursts and a good frame at equal clocks (on release
       1.2's RTL the run fails 17 checks in L1 to L3's steps).
   * - L2
     - Two-word bursts at the least gap with ``rx_clk`` 100 ppm fast: the pause after each
       taken burst uses up the idle cycle, so any faster ``rx_clk`` fills the FIFO in the
       end (120,000 bursts lost counts and the frame after them).
     - high
     - No pause after a taken burst, and the specification gives the offset met (100 ppm
       either way for bursts up to 9,999 words).
     - ``test=errors``: 60,000 two-word bursts at 100 ppm fast and a good frame.
   * - L3
     - Without the pause, a start word read in the cycle after an end word meets buffer
       states that do not yet show the verdict. With FB0 held full, a burst that needs the
       buffer that an error has just freed is dropped (60 of 2,000 two-word bursts at
       ``rx_clk`` 1% fast, on the repaired RTL without the fix below).
     - high
     - A registered CRC or framing error counts as a free buffer for that start word.
     - ``test=errors``: 2,000 two-word bursts into FB1 while PIPE_RESET holds a frame in
       FB0.
   * - L4
     - Bursts longer than 9,999 words at the least gap with ``rx_clk`` 100 ppm fast bring
       more words than one read a cycle can take, so the FIFO fills and discards one word
       in every 10,000. A discarded end word leaves ``frame_rx`` in its burst until the next
       start word, which closes it, and that start word's burst is dropped, even a good
       frame long after (three 65,536-word bursts, one of about 11,000 words, 3,000 idle
       cycles and a good frame: FRAMES_IN +0, DROPPED +1).
     - high
     - ``link_rx`` writes only the first 2,049 words and the end word of a burst longer than
       2,050 words, so it still fails framing, no burst brings more than 2,050 words, and
       the FIFO cannot fill with ``rx_clk`` within 100 ppm of ``clk``.
     - ``test=errors``: long bursts at the least gap at 100 ppm fast, then a burst whose end
       word falls where release 1.3 discards it, over a sweep of its length, then a pause
       and a good frame.

S3: whole flow with the chain heads on the link input registers
================================================================

``make gds views THREADS=7`` ran in a fresh clone of commit 0a5b930. Before its ECO stage
began, the clone was advanced to 73c9749, which changes only ``flow/eco.tcl`` (buffers
moved off the SRAMs and SRAM inputs buffered at the pin), and make ran the ECO stage with
that file. Every earlier stage is the same in both commits. The flow took 35 minutes to
detailed routing and 47 minutes for the ECO. We judged the result with
``signoff run --only slack,electrical,clocks -j 8`` and made no whole sign-off run on it,
since the one failure below needed another ECO round first.

Verdict of the partial run
--------------------------

::

    FAIL  electrical   25 of 28 items passed, 172 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_lb1.u_macro/A_BIST_ADDR[5] 0.6495 ns (at most 0.5952)
    PASS  slack        51 of 51 items passed, 173 s
    PASS  clocks       21 of 21 items passed, 271 s
    figures: period_ns=10 setup_slack_ns=0.28129 hold_slack_ns=0.025907

Hold now passes in every mode at every corner, with the scan-input paths among them: chain
i starts at ``u_core.u_link_rx.in_data[i]_reg``, so the functional bound no longer fights
the test-mode hold delay (``c2_closure.rst``). All eight capacitance misses and two of the
three slew misses of S2 are gone.

The one slew miss is a net that the ECO's second round made. Its ``repair_design`` put a
``load_slew`` buffer (sg13g2_buf_1) 270 um from the LB1 BIST address pin, on estimates that
read the net as short::

    0.076    0.483    0.476    7.053 ^ load_slew13432/X (sg13g2_buf_1)
             0.645    0.018    7.071 ^ u_core.u_lb1.u_macro/A_BIST_ADDR[5] (RM_IHPSG13_1P_64x64_c2_bm_bist)

The ECO now ends with a third round on the second round's extracted wires, which repairs
only the pins near a limit, and hold (commit 96b7754). Run S4 is that ECO on the same
routed database.

Figures
-------

=================================  ===================================================
figure                             S3
=================================  ===================================================
setup WNS, func, slow              +0.281 ns
hold WNS over modes and corners    +0.026 ns (shift and capture, fast)
port skew                          func 0.384 ns clk, 0.116 rx_clk, 0.555 spi_sclk
                                   (limit 1.2); capture 0.386 (limit 0.5); shift 0.386
scan chains                        8 of 601 to 602 flops, 30 lockup latches
ECO                                437 cells added, 0 routing and antenna violations
=================================  ===================================================

S8: power-virus load and static drop
====================================

Run S8 is the sign-off output of commit a123b1a. It ended in ``SIGNOFF PASS``. Its power check passed and its ir check passed. The die is 2,751.84 um square with a 2,026.08 um core.

Workload
--------

The power window runs from 84,865 to 173,745 ns of the bench run ``test=workload,case=virus``, 88.88 us or 4.0 frame periods. The bench prints:

::

    case virus: 6 frames, 38 uploads
    frame 0: irq 2115 core cycles after its last count
    frame 1: irq 2115 core cycles after its last count
    ok: output frame 0 (virus 0): 2049 words and CRC match
    ok: latency 2115 core cycles, limit 2160
    ok: output frame rate 45.005 kHz, at least 45 kHz
    FIGURE frame_rate_khz 45.005
    FIGURE latency_cycles 2115
    FRAMES_IN 6, FRAMES_OUT 6, DROPPED 0 (read back after the workload)

The bench log shows the frame rate. The link, SRAM and multiplier figures below are the high time and toggles of the final netlist's pins over the same window, from the activity that the sign-off annotates for power.

==============================  ======================================  ========================
condition                       shown by                                figure
==============================  ======================================  ========================
frames at 45 kHz                bench, output frame rate                45.005 kHz
frames at 45 kHz                bench, spacing of the frame interrupts  22,220.0 ns (45.005 kHz)
input link busy                 activity, ``rx_valid`` high             92.7% of the window
output link busy                activity, ``tx_valid`` high             92.2% of the window
every SRAM at full rate         activity, memory enables                table below
every multiplier input toggles  activity, operand register outputs      246 of 246 bits toggle
==============================  ======================================  ========================

SRAM accesses per core cycle over the window (high time of the memory, read and write enables). The last column is the full rate per two-cycle pixel slot from the specification.

====  =============  ========  =====  ======  ====================================================
SRAM  row            accesses  reads  writes  full rate per slot
====  =============  ========  =====  ======  ====================================================
CAL0  CAL0/CAL1 row  0.464     0.461  0.003   one fetch read, plus one upload write
CAL1  CAL0/CAL1 row  0.464     0.461  0.003   one fetch read, plus one upload write
CAL2  CAL2 row       0.464     0.461  0.003   one fetch read, plus one upload write
FB0   FB row         0.461     0.230  0.230   one write while receiving, one read while processing
FB1   FB row         0.461     0.230  0.230   one write while receiving, one read while processing
LB0   LB row         0.923     0.461  0.461   one read and one write
LB1   LB row         0.937     0.461  0.476   one read and one write
OB0   CAL2 row       0.461     0.230  0.230   one write while filling, one read while sending
OB1   CAL2 row       0.461     0.230  0.230   one write while filling, one read while sending
====  =============  ========  =====  ======  ====================================================

Multiplier operand registers:

=================================  ===================================  ================
operand                            register                             bits that toggle
=================================  ===================================  ================
charge sharing, counts             ``u_core.u_charge_share.operand_a``  88 of 88
charge sharing, coefficients       ``u_core.u_charge_share.operand_b``  60 of 60
decomposition, reference less log  ``u_core.u_decomp.operand_p``        34 of 34
decomposition, matrix              ``u_core.u_decomp.operand_m``        64 of 64
=================================  ===================================  ================

What the workload does not show:

* The bench log itself prints no SRAM, link or multiplier activity. Those figures rest on the sign-off's activity annotation, not on a bench check.

Power
-----

Power at the virus window from the sign-off's power check (pass): 125.3 mW at the typical corner.

=============  =====  =====
group          mW     share
=============  =====  =====
clock network  13.8   11.0%
registers      22.7   18.1%
logic          17.0   13.6%
SRAMs          19.8   15.8%
pads           52.0   41.5%
total          125.3  100%
=============  =====  =====

::

    125.3 mW on the run test=workload,case=virus, mode func, corner typ_1p20V_25C
    activity comes from a run without cell delays, so glitch power is left out
    activity is counted from 84865 to 173745 ns of the run's 229245

Power by floorplan region, each instance placed by its centre (SRAM macros count in their row):

================================  ====  =====
region                            mW    share
================================  ====  =====
pad ring                          52.0  41.5%
band U                            15.6  12.4%
band L                            15.1  12.0%
east column                       10.0  8.0%
LB row                            7.1   5.7%
south strip                       5.3   4.2%
FB row                            4.4   3.5%
CAL2 row                          4.2   3.4%
west column                       4.1   3.3%
CAL0/CAL1 row                     4.0   3.2%
north strip                       3.4   2.7%
gap between the LB and CAL2 rows  0.1   0.1%
================================  ====  =====

Static drop
-----------

Worst static drop per rail at the virus power and at 1.25 times it, against the specification's limit of 2.0% per rail at 1.25 times the virus power. Drop scales with current, so the 1.25 figure is the measured drop times 1.25. The worst point is the one that the project's per-rail drop script reports. Before is run S5, after is run S8.

=============  ==========================  ==========================
figure         S5 (before)                 S8 (after)
=============  ==========================  ==========================
die side       2,751.84 um                 2,751.84 um
virus power    150.7 mW                    125.3 mW
VDD, 1 x       7.96 mV, 0.663%             5.75 mV, 0.479%
VDD, 1.25 x    9.94 mV, 0.829%             7.18 mV, 0.599%
VDD, location  (847.7, 1130.2) um          (982.0, 1909.4) um
VDD, region    band L, 45.4 um below CAL2  band U, 44.9 um below FB0
VDD, current   82.3 mA                     61.1 mA
VSS, 1 x       7.14 mV, 0.595%             5.26 mV, 0.439%
VSS, 1.25 x    8.92 mV, 0.743%             6.58 mV, 0.548%
VSS, location  (1227.2, 1693.8) um         (1448.2, 1844.6) um
VSS, region    band U, 57.0 um above LB0   band U, 109.6 um below FB1
VSS, current   82.3 mA                     61.1 mA
=============  ==========================  ==========================

The sign-off's ir items and the solver's lines for run S8:

::

    drop/VDD  pass  0.47883 % (at most 1.6), 5.75 mV at clkbuf_4_12_0_u_core.rx_domain_clk (982.037, 1909.35)
    drop/VSS  pass  0.43875 % (at most 1.6), 5.26 mV at clkbuf_4_3__f_pipe_clk_5 (1453.68, 1845.03)
    VDD  Total power: 7.33e-02 W
    VDD  Worstcase IR drop: 5.75e-03 V
    VDD  Average IR drop: 4.05e-03 V
    VSS  Total power: 7.33e-02 W
    VSS  Worstcase IR drop: 5.27e-03 V
    VSS  Average IR drop: 3.62e-03 V
    VDD: 0.599% at 1.25 x, within the 2.0% limit
    VSS: 0.548% at 1.25 x, within the 2.0% limit

Current into each core supply pad in run S8, from the solver's segment currents at the pad:

==========  ====  ====
pad         rail  mA
==========  ====  ====
vdd_east0   VDD   17.9
vdd_north0  VDD   12.1
vdd_south0  VDD   3.2
vdd_south1  VDD   4.8
vdd_west0   VDD   7.9
vdd_west1   VDD   15.2
vss_east0   VSS   19.8
vss_north0  VSS   12.6
vss_south0  VSS   1.3
vss_south1  VSS   2.2
vss_west0   VSS   7.9
vss_west1   VSS   17.2
==========  ====  ====

Drop maps
---------

.. figure:: s8_virus_vdd.png

   VDD drop at the virus power, run S8: worst cell pin per 8 um square, blue at 0 mV to red at 5.75 mV, SRAMs in grey, the worst point crossed (344 x 344 pixels).

.. figure:: s8_virus_vss.png

   VSS drop at the virus power, run S8: worst cell pin per 8 um square, blue at 0 mV to red at 5.26 mV, SRAMs in grey, the worst point crossed (344 x 344 pixels).

Metal5 tracks in band L
-----------------------

Measured on the final database of run S8: the share of the length of Metal5 tracks (0.42 um pitch, horizontal) that VDD and VSS shapes take, counting a track as taken where it passes within 0.34 um of a shape. Straps are the shapes of 50 um or longer. The shorter ones are landing pads of the via stacks from Metal1 to TopMetal1.

=============  ===================================  ======  ======  ========  ========
region         box um                               tracks  straps  via pads  together
=============  ===================================  ======  ======  ========  ========
CAL2 row       (462.7, 1175.6) to (2240.6, 1512.0)  802     23.3%   0.0%      23.3%
band L         (462.7, 839.2) to (2240.6, 1175.6)   800     0.0%    1.4%      1.4%
CAL0/CAL1 row  (462.7, 502.7) to (2111.7, 839.2)    802     24.7%   0.0%      24.7%
=============  ===================================  ======  ======  ========  ========

Not checked
-----------

* The pads' own current, IOVDD and IOVSS are not part of the drop analysis.
* Power and drop are at the typical corner with activity from a run without cell delays, so glitch power is left out.
* Current density is not judged.

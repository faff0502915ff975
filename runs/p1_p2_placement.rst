P1 and P2: first placements of the full chip
============================================

P1 placed the first complete netlist (44,697 cells after synthesis, 600,938 um2) in a
2,056 um core and a 2,782 um die. The floorplan check passed with no violation, global
routing of the placed database showed no overflow (Metal2 28.5% used, Metal3 27.6%), and
every region stayed under 40% local density. Setup missed by 0.162 ns::

    Startpoint: u_core.u_charge_share.second_reg
    Endpoint: u_core.u_charge_share.product[19]_reg
      0.434 ^ u_core.u_charge_share.second_reg/Q (sg13g2_sdfrbpq_1)
      0.740 ^ place9419/X (sg13g2_buf_8)
      ...   (buffer tree of the select, 2.7 ns, then the 18 x 12 multiplier)
      9.484   data arrival time
     -0.162   slack (VIOLATED)

The slot phase flop of the charge-sharing unit selected the multiplier operands through
some 150 mux bits, and its buffer tree took 2.7 ns before the multiplier started. The fix
gives the operands a register of their own, loaded in the two cycles of the slot, so the
multiplier starts from a flop. The unit takes one cycle more (four), which the latency
budget holds. Placement also dropped the routability mode, since P1 routed globally with
no overflow. The saving was smaller than hoped: the timing-driven passes take most of the
global placement.

P2 placed the same floorplan with the new RTL. Setup is met at placement with ideal clocks::

    worst setup slack 0.076 ns
    total negative slack 0.000 ns

The worst path is now ``tx_data[4]`` against ``tx_clk`` with ideal clocks (the 30 mA pad
takes 3.9 ns into 5 pF), which the propagated ``tx_clk`` after the clock tree relieves. The
worst path between flops is a charge-sharing product at +0.689 ns. Local density::

    region         free_um2  cells_um2  density
    band_u           415029     162548    39.2%
    band_l           475948     180246    37.9%
    east_column      459812     157659    34.3%

============================  ===========  ===========
figure                        P1           P2
============================  ===========  ===========
WNS, func, slow, placement    -0.162 ns    +0.076 ns
TNS                           -0.345 ns    0.000 ns
utilization                   55%          55%
place stage time              17 min (4    15 min (3
                              threads)     threads)
============================  ===========  ===========

Not checked in these runs: hold, the fast corner, and any clock-tree effect. Both runs
time with ideal clocks and placement parasitics.

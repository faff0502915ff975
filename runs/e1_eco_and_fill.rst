E1: post-route ECO and fill on the F1 layout
============================================

The ECO stage (``flow/eco.tcl``, commit 1d936cb) ran on the routed F1 database. It
extracts the layout, repairs hold in shift and then in capture on register paths, then
setup and hold in func at the slow and fast corners, each with incremental global
routing, locked legalization and a detailed route of the touched nets.

=======  ======  =====================  ====================
mode     corner  setup before -> after  hold before -> after
=======  ======  =====================  ====================
func     slow    -0.118 -> +0.106       -0.272 -> +0.065
func     typ     +2.076 -> +2.076       -0.168 -> +0.044
func     fast    +2.972 -> +2.972       -0.089 -> +0.050
shift    slow    +13.70 (unchanged)     -2.126 (ports), registers +0.065
capture  slow    -4.300 (unchanged)     -2.126 (ports), registers +0.065
=======  ======  =====================  ====================

It added 66 delay cells and resized one flop, moved no existing cell, and rerouted 136
nets. The router went from 183 violations after its first pass to none after the third.

Left open on purpose: test-mode hold from the input ports (``spi_mosi`` -2.126 ns,
``rx_data`` up to -1.04 ns at the slow corner), where the test budgets start at the pin
with a minimum input delay of zero and ``clk`` reaches those registers 1 to 2 ns later
through its pad, the mux and the tree; and capture-mode setup of ``tx_data`` against the
40% output budget (-4.3 ns, see F1).

A sign-off timing run on the ECO database also showed what the flow must fix next::

    port_skew/func/slow_1p08V_125C/clk  1.4064 ns (at most 0.5), u_core.tx_data[14]_reg/CLK at 5.267, mean 3.861
    slew/func/slow_1p08V_125C           76 pins over; worst _73151_/B1 3.863 ns (at most 2.507)
    capacitance/func/fast_1p32V_m40C    10 pins over; worst place9680/X 343.1 fF (at most 300)

The output registers sit 1.4 ns after the mean clock arrival, because the clock tree
stage delays them against the ``tx_clk`` gate for hold at the forwarded clock. The port
budgets count from the mean, so the next step is to bring those registers to the mean and
lead the gate further.

Fill
----

The kit's density deck on the F1 GDS failed Metal2 at 27.6% (rule M2.j, minimum 35%). Fill
squares of 2 um need 3.2 um of clear width, which the upright Metal2 routing seldom leaves.
``flow/gds.py`` now cuts 1.04 um stripes from a grid between the routing (commit 7c89713)::

    Metal2 density   27.6% -> 37.05%   (deck: 0 markers on every layer)

The kit's extra rules, run on a 150 um cut-out, also showed that identical Activ and
GatPoly fill squares break GFil.j; GatPoly squares now overhang by 0.18 um.

The routing check failed on ``top_layer``: the 61 signal and clock port pins sit on the bond
pads' TopMetal2, where the floorplan's bond-pad step draws them. Moving those pins to
Metal5 after ``place_bondpad`` let the routing check pass on a patched copy; the change is
not in the flow yet. The stricter antenna deck of the notes found two nets at ratios of
200.04 and 200.60, under the 220 the kit allows to stand.

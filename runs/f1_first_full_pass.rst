F1: first full pass to GDS
==========================

F1 took the placed database of P1 (commit a0dcac7, without scan chains) through the clock
tree, global and detailed routing, filling, extraction and the GDS stream, with the stage
scripts of commit 67d36c7. It is the first run of every back-end stage on the full chip.

Clock tree
----------

The tree builder first clocked the SRAMs with the registers and left the gated branches
1.3 ns off the free ones. Hold then failed by over 3 ns and needed 1,616 buffers::

    slow  setup WNS   -3.029   hold WNS   -3.123 TNS   -435.324
    fast  setup WNS    2.577   hold WNS   -2.955 TNS   -289.223

Each SRAM now takes its clock from a tap about 1 ns ahead of its input registers, which
covers the macro's 1.05 ns input hold and gives its 7.3 ns read the same extra time, and
each clock gate takes a tap that brings its registers to the mean. After repair::

    slow  setup WNS    0.148   hold WNS    0.011
    fast  setup WNS    3.300   hold WNS    0.011

Routing
-------

Global routing had no overflow (Metal2 31.5% used, Metal3 28.2%, Metal4 9.4%, Metal5 9.0%).
Detailed routing ended with no violation and no antenna violation after one repair round::

    [INFO DRT-0199]   Number of violations = 0.

Extracted timing
----------------

=======  ======  =========  =========  ========  ==========
mode     corner  setup WNS  setup TNS  hold WNS  hold TNS
=======  ======  =========  =========  ========  ==========
func     slow    -0.118     -0.118     -0.272    -1.213
func     typ     2.076      0          -0.168    -0.987
func     fast    2.972      0          -0.089    -0.730
capture  slow    -4.300     -62.8      -4.434    large
shift    slow    13.7       0          -4.434    large
=======  ======  =========  =========  ========  ==========

The test-mode hold failures were removal and recovery paths from ``rst_n``, which test mode
takes straight to every register. The tester holds ``rst_n`` high and ``spi_cs_n`` low
through shift and capture, so the test-mode constraints now hold both by case analysis
(commit 2b09cba). The capture setup failures are ``tx_data`` against the 40% output budget
at 10 ns::

    5.577 ^ u_core.tx_data[14]_reg/CLK
    6.117 ^ u_core.tx_data[14]_reg/Q
   10.000 ^ g_tx_data[14].u_pad.g_30ma.u_cell/pad (sg13g2_IOPadOut30mA)
    5.700   data required time
   -4.300   slack (VIOLATED)

The 30 mA pad takes 3.9 ns into 5 pF, so the budget leaves 1.3 ns for the clock pad, the
tree and the register, while func mode needs the output registers clocked after the
``tx_clk`` gate for hold against the forwarded clock. That item stays open.

Power and drop
--------------

The sign-off's power and drop checks ran on this layout with the virus run between its
steady-state markers (88.9 us of three frames)::

    power_mw=167.63  (clock 32.2, sequential 46.6, combinational 17.1, macro 19.8, pad 51.9)

``scripts/ir_report.py`` on the same run gives the "before" figures of the grid::

    rail   drop mV  drop %  x1.25 %  worst location
    VDD       8.73   0.728    0.910  FILLER_416_965 Metal1 (828.0, 1939.1) um
    VSS       8.48   0.707    0.883  FILLER_207_2607 Metal1 (1614.5, 1149.1) um

The VDD hot spot is in band U below FB0, and the VSS hot spot in band L under CAL2 and the
output buffers, where the decomposition sits. Both are well inside 2% at 1.25 times the
virus power, so no strap was added.

Not run on F1: the full DRC, LVS and antenna decks; only the kit's density deck ran, and it
failed Metal2 (27.6% against 35%, rule M2.j). The picture is ``runs/routed_f1.png``.

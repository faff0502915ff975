include = "signoff/cryolite_sbe.limits.toml"
design = "build/burstcap/src/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/burstcap/src/tb/rm_1024x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/burstcap/src/tb/rm_64x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["build/burstcap/src/tb/rm_1024x32_model.sv"]

# FAULT RUNS
# The design's twelve runs are the bench's limit, so the cell faults of the other two SRAM
# sizes run as a second bench of the same top
[[extra_bench]]
top = "cryolite_sbe_tb"
files = ["build/burstcap/src/tb/cryolite_sbe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +case=small +sram_fault=u_lb1", "+test=bist_fault +case=small +sram_fault=u_ob1"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
to = ["u_core.u_core_reset_sync.stage1_reg", "u_core.u_core_reset_sync.stage2_reg", "u_core.u_rx_reset_sync.stage1_reg", "u_core.u_rx_reset_sync.stage2_reg", "u_core.u_spi_reset_sync.stage1_reg", "u_core.u_spi_reset_sync.stage2_reg"]
reason = "the chip reset is asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.link_reset_q_reg"]
reason = "the link reset from SPI holds the rx_clk domain through its reset synchronizer, released on rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_request_toggle_reg", "u_core.u_rx_fifo.g_rd_to_wr[*].u_sync.d_reg", "u_core.u_rx_fifo.g_wr_to_rd[*].u_sync.d_reg"]
reason = "the SPI request toggle and the link FIFO's Gray pointers, one bit per two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_request_addr[*]_reg", "u_core.spi_request_wdata[*]_reg", "u_core.spi_request_write_reg", "u_core.u_rx_fifo.memory[*]_reg"]
reason = "the SPI holding register is read only after its synchronized request toggle, and a FIFO word only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "other"
from = ["u_core.spi_read_data[*]_reg"]
reason = "read data are written within four core cycles of the request and loaded on the 16th spi_sclk edge, eight spi_sclk periods later, so they are stable; the SPI bench runs read every register at 25 MHz"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan stage connects every flop's scan enable and scan input, adds lockup latches and drives the scan output buffers after placement, so functional comparisons hold scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch; each is open while its launching clock is low and feeds only a scan input"

# POWER
# The virus window covers whole frame periods with both links, the pipeline and every SRAM busy
[power]
workload = "test=workload,case=virus"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# PADS
[[timing.macro_pin]]
name = ["u_pad_irq.g_16ma.u_cell/pad", "u_pad_spi_miso.g_16ma.u_cell/pad"]
reason = "the 16 mA output pads' Liberty limits (2.1 pF at the slow corner) lie below the module board's 5 pF, which their delay tables still cover"

[[timing.macro_pin]]
name = ["g_tx_data[*].u_pad.g_30ma.u_cell/pad", "u_pad_tx_valid.g_30ma.u_cell/pad", "u_pad_tx_clk.g_30ma.u_cell/pad"]
reason = "the 30 mA output pads' Liberty limits (2.6 pF at the slow corner) lie below the module board's 5 pF, which their delay tables still cover"

# DECKS
# The kit's extra rules take over an hour on this die, and a release of over 10,000 cells
# leaves them out too, so they are left out here as well; each run's notes say so. The
# kit's recommended rule TM2.bR runs again as an own deck without shielding, since the
# kit's deck checks it with shielding and marks nothing beside a wide line.
[decks]
extra_rules = false
own = ["signoff/decks/recommended.drc"]

# LAYOUT
# Release 1.4 is an ECO on release 1.3's routed database (eco/burstcap.mk), and the patched
# synthesis is the reference for the equivalence check.
[files]
synth = "build/burstcap/synth/1_synth.v"
odb = "build/burstcap/6_final.odb"
gds = "build/burstcap/6_final.gds"

[frozen]
start = "build/linkfix/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.4 adds the burst length cap's counter, its gates and buffers in free sites of release 1.3's routed layout, with no start cell moved or removed"

# GOALS
# No start cell moves, is removed or is resized; the 61 added cells are those of the
# specification's "Layout of release 1.4"; clock and chip power stay within 2% of release
# 1.3's run S13 (13.829 and 125.42 mW at the virus load).
[[goal]]
figure = "cells_added"
max = 61

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "clock_power_mw"
max = 14.10

[[goal]]
figure = "power_mw"
max = 127.9

include = "signoff/goldenrod.limits.toml"
design = "design.json"
name = "goldenrod$variant"

# The MBIST drop is judged by the same configuration with its own workload:
#   signoff run signoff/goldenrod.toml -D variant=-mbist -D workload=test=mbist,case=short -D power_mode=mbist
[vars]
variant = ""
workload = "test=workload,case=workload"
power_mode = "func"
patience = 4

[files]
synth = "build/flow/synth/goldenrod_mmr.v"
odb = "build/flow/final/goldenrod_mmr.odb"
gds = "build/flow/final/goldenrod_mmr.gds"

# Corners
# The pads' Liberty comes with every corner, because the pad ring is part of
# the level.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/constraints/tap.sdc"]

# Power
[power]
workload = "$workload"
mode = "$power_mode"

# Scan
# The chains are stitched after placement. In function test_mode and scan_en
# are 0, so the scan muxes and the test-mode bypasses are compared as the
# RTL's functional logic.
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# Ports the limits leave without an output budget
# rx_stall leaves a register on rx_clk and the sender samples it on its next
# rising edge, so it gets 3 ns of the 10 ns period for the board and the
# sender's input. rx_data drives only under EXTEST (tck) and in scan shift,
# so its output budget is half the TCK period, as for the other JTAG outputs.
[[timing.port]]
name = ["rx_stall"]
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 3.0]

# Pad pins on the board
# The output pads drive the board's 10 pF. Their Liberty tables reach 10 to
# 30 pF, but their capacitance limits (0.7 to 2.6 pF) lie below any board load.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "pad pins drive the 10 pF board load, inside the output pads' delay tables and above their Liberty capacitance limit, which no board meets"

[[timing.port]]
name = ["rx_data*"]
modes = ["func", "mbist", "tap"]
output_pct = [0, 50]

# Under EXTEST in the TAP mode the tester strobes spi_miso on TCK, half a
# period after the update register, as the JTAG outputs
[[timing.port]]
name = ["spi_miso"]
modes = ["tap"]
output_pct = [0, 50]

# Registers clocked apart for pin timing
[[timing.offset]]
name = ["u_core.u_link.rx_stall*"]
reason = "rx_stall's register hangs on the rx_clk tree's first buffer, about 0.9 ns ahead of the other link registers, so that the EXTEST multiplexer and the pad into 10 pF fit the 7 ns that the sender's 3 ns setup leaves"

# Crossings
# The boundary register's capture comes first, since the reset pin also
# reaches it.
[[crossing]]
scheme = "other"
from = ["core_clk", "rst_n", "rx_clk", "rx_data", "rx_valid", "spi_cs_n", "spi_mosi", "spi_sck", "out_stall", "u_core.u_divider.out_clk", "u_core.u_link.rx_stall", "u_core.u_out.out_band_last", "u_core.u_out.out_data", "u_core.u_out.out_header", "u_core.u_out.out_plane", "u_core.u_out.out_valid", "u_core.u_spi.spi_miso"]
to = ["u_core.u_boundary.cells"]
reason = "SAMPLE/PRELOAD and EXTEST capture the pins on tck, with pin values that the board tester holds still around the capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.overflow", "u_core.u_link_fifo.rd_binary[4]", "u_core.u_link_fifo.rd_gray", "u_core.u_link_fifo.wr_binary[4]", "u_core.u_link_fifo.wr_gray", "u_core.u_mbist.done", "u_core.u_mbist.running", "u_core.u_tap.mbist_start_toggle"]
reason = "two-flop synchronizers: the link FIFO's Gray pointers and wrap bits (a Gray pointer's top bit equals its binary pointer's, and synthesis may keep either register), the receiver's overflow flag into core_clk, the TAP's MBIST start toggle into core_clk and the sequencer's running and done flags into tck"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sck", "out_stall"]
to = ["u_core.u_spi.u_pin_sync.stage1", "u_core.u_merge.u_stall_sync.stage1"]
reason = "asynchronous pins through two-flop synchronizers on core_clk; SCK is at most 10 MHz, so every SCK phase lasts five core_clk cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_mbist.hold_state", "u_core.u_spi.pulse[0]"]
reason = "asserted asynchronously and released through reset_sync in each domain: the reset pin, the MBIST hold of the datapath and the register port's reset pulses"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.storage"]
reason = "link FIFO words, read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["u_core.g_lane[*].u_lane.u_change_ram_a.u_collar.fail", "u_core.g_lane[*].u_lane.u_change_ram_a.u_collar.fail_addr", "u_core.g_lane[*].u_lane.u_change_ram_b.u_collar.fail", "u_core.g_lane[*].u_lane.u_change_ram_b.u_collar.fail_addr", "u_core.g_lane[*].u_lane.u_raster_ram.u_collar.fail", "u_core.g_lane[*].u_lane.u_raster_ram.u_collar.fail_addr", "u_core.u_dispatch.u_queue_ram.u_collar.fail", "u_core.u_dispatch.u_queue_ram.u_collar.fail_addr"]
to = ["u_core.u_tap.dr"]
reason = "MBIST results stand still once the sequencer is done, and MBIST_STATUS is read through the TAP after the synchronized done flag"

[[crossing]]
scheme = "static"
from = ["u_core.u_tap.bsr_extest", "u_core.u_boundary.latched_rx_data_oe", "u_core.u_boundary.pad_rx_data"]
reason = "the EXTEST decode and the boundary register's link drive change only in Update-IR and Update-DR, and drive the link pins only under EXTEST, with the link idle"

[[crossing]]
scheme = "other"
from = ["u_core.u_boundary.latched_spi_miso", "u_core.u_boundary.latched_rx_stall", "u_core.u_boundary.latched_out_valid", "u_core.u_boundary.latched_out_plane", "u_core.u_boundary.latched_out_header", "u_core.u_boundary.latched_out_data", "u_core.u_boundary.latched_out_band_last"]
to = ["spi_miso", "rx_stall", "out_valid", "out_plane", "out_header", "out_data", "out_band_last"]
reason = "under EXTEST the boundary register drives the output pins from tck, timed there by half a TCK period; no register of another clock receives them"

[[crossing]]
scheme = "other"
from = ["u_core.u_link.rx_stall", "u_core.u_spi.spi_miso"]
to = ["rx_stall", "spi_miso"]
modes = ["tap"]
reason = "in the TAP mode the tester samples rx_stall and spi_miso on TCK, and only under EXTEST, when the boundary register drives them through the EXTEST multiplexer; the function registers' launches into them are false there, and their function budgets (rx_clk, core_clk) are judged in func and mbist"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.link_accept_q"]
to = ["u_core.u_link.u_accept_sync.stage1"]
reason = "the receiver's accept, a level that leaves its own core_clk register (LINK_EN and the dispatcher's stop registered together), through a two-flop synchronizer on rx_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously, as IEEE 1149.1 allows; the board releases it with TMS high, so the TAP stays in Test-Logic-Reset on the next TCK edge whatever that edge samples"

# ============================================================================
# rfbe_chip.toml : sign-off configuration of the chip top
# ============================================================================

include  = "signoff/rfbe_chip.limits.toml"
design   = "design.json"

# The final netlist simulates at 2 to 5 us a second, and the workload run is
# 5 ms long, so every tool's time-out is tripled
patience = 3

[files]
synth = "build/rfbe_chip/synth.v"
odb   = "build/rfbe_chip/final.odb"
gds   = "build/rfbe_chip/final.gds"

# ---------------------------------------------------------------- corners
# The kit's three corners, each with the pad library of its own supply and temperature
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The deflate partition, hardened at its own level
[[macro]]
name = "rfbe_deflate"
lef  = "build/rfbe_deflate/rfbe_deflate.lef"
gds  = "build/rfbe_deflate/final.gds"
lib  = { slow = "build/rfbe_deflate/rfbe_deflate_slow.lib", typical = "build/rfbe_deflate/rfbe_deflate_typ.lib", fast = "build/rfbe_deflate/rfbe_deflate_fast.lib" }

# ---------------------------------------------------------------- power
# The workload's capacity half feeds the ports faster than 100 MHz, so power
# and IR drop take a run without it (+port_rate), over its half at port rate.
[power]
workload = "test=workload +port_rate"
from_ns  = "workload_port_from_ns"
to_ns    = "workload_port_to_ns"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rfbe_chip/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfbe_chip/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rfbe_chip/bist.sdc"]

# ---------------------------------------------------------------- port budgets
# Pins that the locked limits leave open, budgeted from the Interface Specification, section 1.2
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name      = "spi_mosi"
modes     = ["func", "bist"]
input_ns  = [5.0, 35.0]

# The late bound counts from the falling edge: 15 ns after it is 5 ns before the next rising edge
[[timing.port]]
name      = "spi_cs_n"
modes     = ["func", "bist"]
input_ns  = [5.0, 15.0]

[[timing.port]]
name      = "vi_ready"
modes     = ["func", "bist"]
output_ns = [-0.5, 3.0]

# The SoC synchronizes the level interrupt itself
[[timing.port]]
name      = "irq"
modes     = ["func", "bist"]
output_ns = [0.0, 0.0]

# The tester drives inputs 5 ns after the clk edge, holds them to the next, and strobes outputs
# 5 ns before the next edge
[[timing.port]]
name      = ["vi_data*", "vi_valid", "vi_first", "so_ready", "spi_cs_n", "spi_mosi", "scan_en", "rst_n"]
modes     = ["shift"]
input_ns  = [5.0, 5.0]

[[timing.port]]
name      = ["vi_ready", "so_clk_out", "so_data*", "so_valid", "spi_miso", "irq"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- registers clocked apart
[[timing.offset]]
name   = ["u_core/u_vin/vi_ready_reg"]
reason = "vi_ready must be valid 7.0 ns after vi_clk at the pin (Interface Specification, section 1.2), and the 16 mA pad into 10 pF takes about 4.6 ns at the slow corner, so its launch register is clocked from the vi_clk mux's output through a clock buffer of its own, ahead of the vi_clk tree"

[[timing.offset]]
name   = ["u_core/u_regs/irq_reg"]
reason = "irq must reach its pin within one core period with no board time, since the SoC synchronizes the level interrupt, and the 16 mA pad into 10 pF takes about 4.6 ns at the slow corner, so its launch register is clocked from the clock pad's output through a clock buffer of its own, ahead of the core_clk tree, whose leaves the partition's latency sets"

# ---------------------------------------------------------------- board loads
[[timing.macro_pin]]
name   = ["pad_vi_ready/pad", "pad_so_clk_out/pad", "pad_so_data*/pad", "pad_so_valid/pad", "pad_spi_miso/pad", "pad_irq/pad"]
reason = "each output pad drives the board's 10 pF, above the Liberty limit of 2.1 pF but inside its delay tables up to 15 pF"

# ---------------------------------------------------------------- scan lockups
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) stand where a scan chain changes clock tree, and hold each bit for the half period that the next tree's skew needs"

# ---------------------------------------------------------------- crossings
# A chain that enters the partition does so from a lockup latch of the previous tree
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_core/u_deflate/scan_in"]
modes  = ["func", "bist"]
reason = "the partition reads scan_in only through its scan muxes, which select it in shift mode alone, where every domain runs on clk"

# Test mode runs every domain from clk and takes every reset from rst_n
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode rst_n drives every register's reset through the bypass muxes, and the test program changes it only with clk stopped"

# The SPI domain has no running clock to release a synchronized reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_spi/*"]
modes  = ["func", "bist"]
reason = "rst_n resets the SPI registers directly and is released while spi_sclk is idle, before the first transfer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through reset synchronizers in core_clk, vi_clk and so_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_video_reset_sync/held_n", "u_core/u_out_reset_sync/held_n"]
modes  = ["func", "bist"]
reason = "the core side's reset of each FIFO is the data input of the far side's reset synchronizer, so the far side enters and leaves a soft reset at edges of its own clock"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_vi_reset_sync.rst_early_n_reg", "u_core.u_so_reset_sync.rst_early_n_reg"]
modes  = ["func", "bist"]
reason = "each far side's reset state, synchronized into core_clk, holds the core side of its FIFO in reset until the far side has entered reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_vin/u_fifo/write_gray*", "u_core/u_vin/u_fifo/read_gray*", "u_core/u_sout/u_fifo/write_gray*", "u_core/u_sout/u_fifo/read_gray*"]
reason = "Gray-coded FIFO pointers, registered, moving by one on each write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_vin/error_toggle", "u_core/u_spi/request_toggle"]
reason = "toggles: a framing error into core_clk, and an SPI access request into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["so_ready"]
reason = "asynchronous pin, synchronized in so_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_vin/u_fifo/memory", "u_core/u_sout/u_fifo/memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_spi/request_read", "u_core/u_spi/request_address", "u_core/u_spi/request_data"]
reason = "SPI request held stable from the toggle until the next transfer, taken when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core/u_spi/read_hold"]
reason = "read data is loaded within six core cycles (51 ns) of the request toggle on the 8th rising spi_sclk edge, and the MISO register takes it 8.5 spi_sclk periods (340 ns) after that toggle"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
reason = "SPI select clears the bit counter and shift registers directly, moves at least 5 ns away from a rising spi_sclk edge, and its release is timed as recovery against spi_clk"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_core/u_deflate/scan_in[0]" = 0, "u_core/u_deflate/scan_in[1]" = 0, "u_core/u_deflate/scan_in[2]" = 0, "u_core/u_deflate/scan_in[3]" = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement, from vi_data[3:0] to the scan-out muxes of so_data[3:0]; the partition's scan_in pins, tied low in the RTL, are rewired to the chains"

# ---------------------------------------------------------------- coverage
# An exclusion takes every point of its line, so a covered arm beside an unreachable one is left
# out too. The unused state codes of rfbe_zrle and rfbe_hextile_emit stay counted, because their
# default text also stands on reachable case items.
[[coverage.exclude]]
module = "rfbe_bist"
text   = ["bist_data <= next_reads ? next_read_value : next_write_value"]
reason = "every March C- element after the first begins with a read, so the next element's first access is never a write"

[[coverage.exclude]]
module = "rfbe_bist"
text   = ["default: begin"]
reason = "phase codes 6 and 7 are never assigned"

[[coverage.exclude]]
module = "rfbe_deflate_engine"
text   = ["end else if (x_free) begin"]
reason = "a walk that proceeds and neither continues its candidate nor moves to the next has finished, so x_free is high there"

[[coverage.exclude]]
module = "rfbe_deflate_input"
text   = ["assign count = (beat_count > 3'd4) ? 3'd4 : beat_count;"]
reason = "the ZRLE unit sends at most four bytes a beat, so the clamp never acts"

[[coverage.exclude]]
module = "rfbe_color"
text   = ["end else if (op_first) begin"]
reason = "the encoder marks a tile's first operation only on a pixel group, never on an end token, so op_first never comes without op_group"

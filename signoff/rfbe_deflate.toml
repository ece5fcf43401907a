# ============================================================================
# rfbe_deflate.toml : sign-off configuration of the deflate partition
# ============================================================================

include = "signoff/rfbe_deflate.limits.toml"
design  = "designs/rfbe_deflate.json"

# On 2.0 GHz cores beside a layout run, the equivalence proof of one
# mutant (choice_valid never reset) ran out of its time (its pdr step cut at
# 6.6 s), where alone it proved the two equal in 4.9 s: every tool's time-out
# is tripled, as at the top
patience = 3

[files]
synth = "build/rfbe_deflate/synth.v"
odb   = "build/rfbe_deflate/final.odb"
gds   = "build/rfbe_deflate/final.gds"

# ---------------------------------------------------------------- macros
# ---------------------------------------------------------------- corners
# The partition's bench is the chip's, whose pad ring needs the pad library of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rfbe_deflate/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfbe_deflate/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rfbe_deflate/bist.sdc"]

# ---------------------------------------------------------------- port budgets
# Every port is registered inside. The top keeps 60% of the period on each side of a register
# at the port, and 25% for the reset synchronizers that drive rst_n and pipe_rst_n.
[[timing.port]]
name      = ["rst_n", "pipe_rst_n"]
input_pct = [0, 25]

[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "sg13g2_buf_4"
load_ff    = 50

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement from scan_in[3:0] to scan_out[3:0], which the RTL ties low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's resets arrive already bypassed from the top in test mode, so test_mode stands with the scan ports and nothing inside reads it"

# ---------------------------------------------------------------- partition bench
# The chip bench sees the BIST result only through the chip's registers,
# which take it when bist_running falls. This bench reads bist_running and
# bist_fail at the partition's ports in every cycle, and holds the flags to
# their result for 400 cycles after each run.
[[extra_bench]]
top      = "rfbe_deflate_tb"
files    = ["tb/rfbe_tb_pkg.sv", "tb/rfbe_tb_sram.sv", "tb/rfbe_deflate_tb.sv"]
plusargs = ["+test=bist_pass", "+test=bist_fault", "+test=bist_again"]

# ---------------------------------------------------------------- coverage
# An exclusion takes every point of its line, so a covered arm beside an unreachable one
# is left out too.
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

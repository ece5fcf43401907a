# ============================================================================
# func.sdc : functional mode of the chip
# ============================================================================

source constraints/rfbe_chip/clocks.sdc

# ---------------------------------------------------------------- mode
# Functional mode: each clock mux passes its own clock and each domain takes its synchronized reset
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in use, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- environment
source constraints/rfbe_chip/derates.sdc
source constraints/rfbe_chip/board.sdc

# ---------------------------------------------------------------- interfaces
source constraints/rfbe_chip/core.sdc
source constraints/rfbe_chip/video.sdc
source constraints/rfbe_chip/stream.sdc
source constraints/rfbe_chip/spi.sdc
source constraints/rfbe_chip/crossings.sdc

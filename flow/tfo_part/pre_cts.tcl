# -----------------------------------------------------------------------------
# pre_cts.tcl: partition hook before the clock tree
# -----------------------------------------------------------------------------

# ---- repair settings ----
# Set again here, so that a run restarted at the tree has them too.
source $::env(LAYOUT_TOOL_SETTINGS)

# ---- clock wire estimate ----
# The tree is routed on M4 and M5, and the platform's clock wire value is
# about that of M2. M5's value gives the tree builder the insertion delay
# that the routed tree will have.
set_wire_rc -clock -layer M5

# ---- SRAM clock pins ----
# The SRAMs stay on the clock net. The tree builder balances their clock
# pins with the registers' (265 to 270 ps against a mean of 268 ps at SS),
# whereas hung on the nearest leaf after the tree they came 60 to 140 ps
# late with up to 290 ps of slew, since no leaf reaches the channels.

#------------------------------------------------------------------------------
# layout_settings.tcl
# Layout tool settings kept in the database
#------------------------------------------------------------------------------

# The repairs would buffer every net into or over a hardened block, and reset
# and block inputs, against crosstalk: 5,506 buffers at the top in
# top_full_03. No limit asks for it, and sign-off passes without them.
set_signoff_parts -noise_cures 0

# -----------------------------------------------------------------------------
# post_cts.tcl: narrowed top hook after the clock tree
# -----------------------------------------------------------------------------
# The base's hook runs here as it stands, less any reordering of the scan
# chains, so that the narrowed revision shifts its flops in the base's order
# and both revisions take the same test patterns. Hold on the chains is
# repaired by the hook's own repair.

set source [open $::env(FLOW_DIR)/tfo_top/post_cts.tcl]
set hook [read $source]
close $source
set hook [regsub -all -line {^\s*source\s+\S*scan_leaf_order\.tcl\s*$} $hook {}]
eval $hook

# ============================================================================
# spare_100mhz.tcl: layout settings of release 1.4
# ============================================================================

# Placement
set hub_anchors      1

# Clock tree
set bank_gate_feed   wire

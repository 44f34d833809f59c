# ============================================================================
# compact_staggered.tcl: arrangement B of the release 1.6 floorplan study
# ============================================================================

# Headers at the west end on the north and south edges, snapshots 0, 2 and
# 3 on the edges and snapshot 1 below the keep-out, all with 50 um gaps and
# a strip of 165 um east of the rows. Everything else is the layout's.
source flow/compact.tcl

set macro_places {
  header_a  R0   40.12 top    1474.08
  snapshot0 R0  570.26 top    1474.08
  snapshot1 R0 1303.50 top    1214.09
  header_b  MX   40.12 bottom   70.88
  snapshot2 MX  570.26 bottom   70.88
  snapshot3 MX 1303.50 bottom   70.88
}

set pin_places {
  west  {641.58 1000.0}
  east  {576.30 1000.0}
  south {2009.97 9.2}
}

# ============================================================================
# compact_rows.tcl: arrangement A of the release 1.6 floorplan study
# ============================================================================

# Release 1.0's two rows of three on the compact outline, with the north
# row lowered below the keep-out so that snapshot 1's port 1 edge keeps a
# channel under it. The band behind the north row is open to placement.
# Everything else is arrangement B's.
source flow/compact.tcl

set macro_places {
  header_a  R0   40.12 top    1214.09
  snapshot0 R0  570.26 top    1214.09
  snapshot1 R0 1303.50 top    1214.09
  header_b  MX   40.12 bottom   70.88
  snapshot2 MX  570.26 bottom   70.88
  snapshot3 MX 1303.50 bottom   70.88
}

# West pins between the rows, whose middle band is 301 um high.
set pin_places {
  west  {510.34 1000.0}
  east  {576.30 1000.0}
  south {2009.97 9.2}
}

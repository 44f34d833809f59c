# ============================================================================
# compact.tcl: layout settings of release 1.6, the compact derivative
# ============================================================================

# Release 1.6 lays out release 1.5's netlist afresh on an outline of its
# own (Fold Resolver Specification, section 15). Settings that are not set
# here are the release's.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Solved once at 60% from the synthesized netlist plus release 1.4's
# 11,373 um2 of spare cells, and frozen by the die height that the solve
# gave, so that the spare count chosen later moves the starting utilization
# and not the outline: die 2,162.09 x 1,544.35 um, keep-out 270.26 um.
set start_util        0.60
set solve_extra_area  11373.0
set frozen_die_height 1544.35

# ----------------------------------------------------------------------------
# Macros: arrangement C, staggered with a corridor
# ----------------------------------------------------------------------------

# Both headers stand at the west end, header A on the north edge and
# header B on the south edge, with the list writer and the association
# engine between them. Snapshots 0 and 2 stand on the north and south edges
# west of the middle; snapshots 1 and 3 stand at the east edge, snapshot 1
# below the keep-out. Port 0 edges face the middle, port 1 edges the die
# edge behind a channel of about 60 um, or for snapshot 1 the area north of
# it. The gap between the west and east snapshots is a corridor of 155 um
# from the south edge to the north edge, which takes the lanes, the south
# pins and the port 1 nets of the edge rows. Channels: 30 um on the west
# and east macro edges (4 to 10 pins), 80 um between a header and a
# snapshot (up to 14 edge pins and a header's port 1 nets).
set macro_places {
  header_a  R0   40.12 top    1474.08
  snapshot0 R0  600.26 top    1474.08
  snapshot1 R0 1438.00 top    1214.09
  header_b  MX   40.12 bottom   70.88
  snapshot2 MX  600.26 bottom   70.88
  snapshot3 MX 1438.00 bottom   70.88
}

# The 30 um channels beside the macros' west and east edges hold no row. A
# spare group does not fit in them, and repair put buffers there up to
# 226 um from the nearest group.
set row_min_width     31.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports, edges and order are release 1.4's; places are new. West pins face
# the list writer between the headers, east pins the result output in the
# band between snapshots 3 and 1, and south pins the register port in the
# corridor, with the gaps between their groups cut to ten tracks.
set pin_places {
  west  {641.58 1000.0}
  east  {576.30 1000.0}
  south {1305.25 9.2}
}

# ----------------------------------------------------------------------------
# Placement and clock tree (release 1.4's)
# ----------------------------------------------------------------------------

set hub_anchors      1
set bank_gate_feed   wire

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups follow the logic of a trial placement without spares (section
# 15.3): no group may be the nearest of more than 650 logic cells in the
# final layout, and at most 107 groups keep the spares within 3.5% of the
# synthesized cell area. No lattice is laid, since its groups took cells
# unevenly. The trial's logic cells set 75 groups, and 31 are left for the
# strip groups that bring every row point within reach; the port 1 channels
# along the die edges need them, since repair buffers the port 1 nets
# there.
set spare_pitch           3000.0
set spare_density_first   1
set spare_groups_most     107
set spare_density_reserve 31
# Row points lie every 6 um on every second row, so a cell centre is at
# most 5.7 um from one, and a cover of 194 um keeps it within 200 um.
set spare_cover           194.0

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The west and east macro edges carry 4 to 10 pins each, so 30 um serves
# them.
set macro_channel_least 30.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Release 1.4's spare branches came out up to 0.23 ns late once extracted,
# because the tree stage takes clock wires at met4's resistance. The
# branches are balanced again on global-route parasitics.
set balance_on_routes 1
# The pads that every branch behind a unit gate gets go ahead of the gate.
# Padded behind it, they made the gate's clock up to 5 ns earlier than its
# registers', and the list writer's gate enable missed by 1.35 ns.
set pads_ahead_of_gates 1
# On extracted wires the spare branches of the first layout with release
# 1.7's netlist spread the skew to 0.349 ns against the 0.34 ns target, with
# the logic's sinks within 0.252 ns. Pads on the routed database bring every
# spare branch within 0.30 ns of the latest sink, which leaves 0.04 ns for
# the reroute of the padded nets.
set clock_trim_window  0.30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The first sign-off found six pins over the 1.0 ns slew limit at ss (up to
# 1.327 ns), on nets that the global-route estimates had within it.
set routed_repair     1


# ============================================================================
# kgen_partition_1g25.tcl: settings of the 1.25 GHz partition
# ============================================================================

# The grade keeps release 1.2's outline, macro places, pins and power grid,
# so it takes every setting of the 1.0 GHz partition and changes only those
# below. The outline comes from frozen_core, which stays as it is.
source [file join [file dirname [info script]] kgen_partition.tcl]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The clock gates' test enables get a buffer of their own at scan stitch.
# In the grade's first routed partition (run 46) repair left two root clock
# gates on the scan_en port, which sign-off fails as a port that meets logic
# with no buffer.
set scan_enable_gate_buffer 1

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# Global routing keeps less of M2 for pin access than the 1.0 GHz grade
# does. With 0.20 the grade's netlist left an overflow of 6, five of it on
# M2 near the table-write pins at the west edge, and detailed routing of
# the layout with 0.15 ends with no violation.
set route_adjustments  {M2 0.15 M3 0.10 M4 0.05 M5 0.10}

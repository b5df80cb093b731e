# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints, unchanged by the skew budget
# ----------------------------------------------------------------------------

# Every register shifts on scan_clk, so no path runs between core_clk and
# ctl_clk.
source [file dirname [info script]]/../shift.sdc

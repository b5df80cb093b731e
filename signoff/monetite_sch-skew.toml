# ------------------------------------------------------------------
# monetite_sch-skew.toml
# Sign-off configuration of the port skew ECO
# ------------------------------------------------------------------

include = ["signoff/monetite_sch.limits.toml", "signoff/monetite_sch.common.toml"]
name    = "monetite_sch-skew"
design  = "design.json"

# The ECO's layout. The release 1.0 layout can be judged against the ECO's
# constraints with -D layout=build/monetite_sch/final/final.
[vars]
layout = "build/monetite_sch-skew/final/final"

[files]
synth = "build/monetite_sch/synth/synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------
# Modes with the port skew budget
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skew/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skew/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/skew/mbist.sdc"]

# ------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------

# New cells are allowed: hold delay cells (HB1xp67 to HB4xp67) placed
# in the gaps between the start cells, and the fillers around them.
[frozen]
start  = "build/monetite_sch/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the ECO adds only hold delay cells on paths between core_clk and ctl_clk to the routed release 1.0 layout, and fillers around them"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# No start cell moves.
[[goal]]
figure = "cells_moved"
max    = 0

# On the router's extraction of the release 1.0 layout with the budget,
# 48 endpoints between the two clocks lie below the 5 ps hold margin
# (35 from core_clk to ctl_clk and 13 back, at FF), at most 19.3 ps
# short. One HB4xp67 adds at least 28.5 ps at FF, so the repair needs at
# most one cell an endpoint.
[[goal]]
figure = "cells_added"
max    = 48

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The abstract, the timing models and the pin order kept in views/
# must equal the ones that make skew-views has just written from the
# ECO layout. make update-views copies them there.
[[rebuilt]]
committed = "views/monetite_sch.lef"
built     = "build/monetite_sch-skew/views/monetite_sch.lef"

[[rebuilt]]
committed = "views/monetite_sch_ss.lib"
built     = "build/monetite_sch-skew/views/monetite_sch_ss.lib"

[[rebuilt]]
committed = "views/monetite_sch_tt.lib"
built     = "build/monetite_sch-skew/views/monetite_sch_tt.lib"

[[rebuilt]]
committed = "views/monetite_sch_ff.lib"
built     = "build/monetite_sch-skew/views/monetite_sch_ff.lib"

[[rebuilt]]
committed = "views/monetite_sch_pins.txt"
built     = "build/monetite_sch-skew/views/monetite_sch_pins.txt"

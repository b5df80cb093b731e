# ----------------------------------------------------------------------------
# mbist.sdc
# Memory BIST mode constraints with the port skew budget
# ----------------------------------------------------------------------------

set skew_constraints [file dirname [info script]]

source $skew_constraints/../mbist.sdc
source $skew_constraints/budget.sdc

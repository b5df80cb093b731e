# ----------------------------------------------------------------------------
# macros.tcl
# SRAM placement along the south core edge
# ----------------------------------------------------------------------------

# The fakeram pins all lie on the west edge of the LEF (R0), so MY turns them
# east. Every macro stands on the south core edge. West to east the row is:
#
#   demand(E) | ingress 0(W) ingress 1(E) | selector | ingress 2(W) ingress 3(E) |
#   egress 0(E) map 0(W) | egress 1(E) map 1(W) | ... | egress 3(E) map 3(W)
#
# with a channel at every pin edge. A map bank and the egress bank of the same
# index share one channel, because every reserve and every broadcast beat
# reads that pair together.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc macros_of_role {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match $pattern [$inst getName]]} continue
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
        unset -nocomplain index
    }
    if {[llength $found] != $count} {
        error "expected $count macros matching $pattern, found [llength $found]"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Row order
# ----------------------------------------------------------------------------

set demand  [macros_of_role $::env(MACRO_DEMAND)  1]
set ingress [macros_of_role $::env(MACRO_INGRESS) 4]
set egress  [macros_of_role $::env(MACRO_EGRESS)  4]
set map     [macros_of_role $::env(MACRO_MAP)     4]

# Each entry is a macro with its orientation, or a channel. The channels share
# the width that the macros leave, the selector channel twice as much as the
# others, since the selector and rearranger read all four ingress banks there.
set row [list \
    [list [lindex $demand 0]  MY] 1 \
    [list [lindex $ingress 0] R0] [list [lindex $ingress 1] MY] 2 \
    [list [lindex $ingress 2] R0] [list [lindex $ingress 3] MY] 1]
foreach egress_bank $egress map_bank $map {
    lappend row [list $egress_bank MY] 1 [list $map_bank R0]
}

# Each macro can move up to one snapping step east, so that much is held back.
set step     0.432
set free     [expr {$core_x1 - $core_x0}]
set weights  0
foreach entry $row {
    if {[llength $entry] == 2} {
        set free [expr {$free - [macro_width [lindex $entry 0]] - $step}]
    } else {
        incr weights $entry
    }
}
set channel [expr {$free / $weights}]
if {$channel < $::env(MACRO_MIN_CHANNEL)} {
    error "the core is too narrow for the macro row: channels of [format %.2f $channel] um"
}
puts [format "macro channels %.2f um, selector channel %.2f um" $channel [expr {2 * $channel}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Macro x positions keep to a 0.432 um step, common to the placement sites
# and the M5 tracks.
set x $core_x0
foreach entry $row {
    if {[llength $entry] == 1} {
        set x [expr {$x + $entry * $channel}]
        continue
    }
    lassign $entry inst orient
    set snapped [expr {$core_x0 + ceil(($x - $core_x0) / $step - 1e-6) * $step}]
    place_macro -macro_name [$inst getName] -location [list $snapped $core_y0] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$snapped + [macro_width $inst]}]
}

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
# Pin columns and the tracks above
# ----------------------------------------------------------------------------

# The fakeram pins are 0.024 um squares on M4 at x 0 to 0.024 of the LEF, so
# an unmirrored macro has its pin column centre 0.012 um east of its origin.
# The M5 tracks lie at 0.012 um plus multiples of 0.048 um, and an origin on
# the 0.432 um step is a multiple of 0.048 um from the die origin, so each
# unmirrored bank had its whole pin column on one M5 track. The router then
# dropped a via from every pin onto that track, and the vias shorted. A
# mirrored register file has its column 0.012 um inside its east edge, with
# the nearest M5 track 0.016 um further east, just outside the macro, and
# routes clean. A macro whose pins do not stand likewise, with the nearest
# track on the side of the pin edge and at least MACRO_PIN_CLEARANCE away, is
# moved west by whole sites, which keeps it on the placement grid. The move
# narrows only the channel in front of its own pins and leaves every other
# macro where it was.

# Least distance, in database units, from a signal pin centre of a placed
# macro to the nearest track of the layer above on the side of the macro edge
# that holds the pin. A pin midway between two tracks, or nearer a track on
# the other side, counts as 0. Pins on a horizontal layer are reached from the
# vertical tracks above, so only x counts.
proc pin_track_clearance {inst} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set box   [$inst getBBox]
    set least ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer  [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set above  [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        set tracks [[$block findTrackGrid $above] getGridX]
        set origin [lindex $tracks 0]
        set pitch  [expr {[lindex $tracks 1] - $origin}]
        set pin    [$iterm getBBox]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {$centre - [$box xMin] < [$box xMax] - $centre} {
            set distance [expr {($centre - $origin) % $pitch}]
        } else {
            set distance [expr {($origin - $centre) % $pitch}]
        }
        if {2 * $distance >= $pitch} {
            set distance 0
        }
        if {$least eq "" || $distance < $least} {
            set least $distance
        }
    }
    return $least
}

# Shift west, in um, that clears the pin column of a macro in the given
# orientation. Every origin on the snapping step has the same offset to the
# tracks, so one trial position serves for all. The trial leaves the macro
# unplaced, so it does not stand in the way of the real placement.
proc pin_track_shift {inst orient} {
    global core_x0 core_y0 step site
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set least [expr {round($::env(MACRO_PIN_CLEARANCE) * $dbu)}]
    $inst setOrient $orient
    for {set sites 0} {$sites * $site < $step - 1e-6} {incr sites} {
        set shift [expr {$sites * $site}]
        $inst setLocation [expr {round(($core_x0 + $step - $shift) * $dbu)}] [expr {round($core_y0 * $dbu)}]
        set clearance [pin_track_clearance $inst]
        if {$clearance >= $least} {
            $inst setPlacementStatus NONE
            return $shift
        }
    }
    error "no shift of less than $step um keeps the pins of [$inst getName] $::env(MACRO_PIN_CLEARANCE) um from the tracks above"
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
set site     [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set shifts   {}
set free     [expr {$core_x1 - $core_x0}]
set weights  0
foreach entry $row {
    if {[llength $entry] == 2} {
        lassign $entry inst orient
        dict set shifts [$inst getName] [pin_track_shift $inst $orient]
        set free [expr {$free - [macro_width $inst] - $step}]
    } else {
        incr weights $entry
    }
}
set channel [expr {$free / $weights}]
if {$channel - max(0, [tcl::mathfunc::max {*}[dict values $shifts]]) < $::env(MACRO_MIN_CHANNEL)} {
    error "the core is too narrow for the macro row: channels of [format %.2f $channel] um"
}
puts [format "macro channels %.2f um, selector channel %.2f um" $channel [expr {2 * $channel}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Macro x positions keep to a 0.432 um step, common to the placement sites
# and the M5 tracks, less each macro's pin shift. The row goes on from the
# unshifted place, so the shift moves no other macro.
set x $core_x0
set shifted 0
set least_clearance ""
foreach entry $row {
    if {[llength $entry] == 1} {
        set x [expr {$x + $entry * $channel}]
        continue
    }
    lassign $entry inst orient
    set shift   [dict get $shifts [$inst getName]]
    set snapped [expr {$core_x0 + ceil(($x - $core_x0) / $step - 1e-6) * $step}]
    place_macro -macro_name [$inst getName] -location [list [expr {$snapped - $shift}] $core_y0] \
        -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$snapped + [macro_width $inst]}]

    if {$shift > 0} {
        incr shifted
    }
    set clearance [pin_track_clearance $inst]
    if {$least_clearance eq "" || $clearance < $least_clearance} {
        set least_clearance $clearance
    }
}
puts [format "macro pins: %d macros moved west off the tracks above, pins at least %.3f um from a track" \
    $shifted [expr {double($least_clearance) / $dbu}]]

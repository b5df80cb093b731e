# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from the M1 rails to the M9 bump mesh
# ----------------------------------------------------------------------------

# The current enters at bumps on M9 (VDD on a BUMP_PITCH grid, VSS offset by
# half a pitch both ways) and spreads down through M8, M7, M6 and M5 to the
# M1 and M2 rails. The SRAM row along the south edge draws most of the
# current (the two-port banks near 16 uA/um2), so every macro gets its own
# close M5 strap set over its M4 supply pins, and M7 to M9 are sized for the
# path from the macros to the nearest bump.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Offsets put each strap pair between the M5 and M7 signal tracks. The
# sign-off drop of the first routed layout came mostly from M6, M7 and their
# vias above the two-port banks (3.7% on VSS), so M6 takes a wider strap and
# M7, which carries few signals, twice as many at its widest allowed width.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7

# M8 and M9 carry no signals, so they form a close mesh of VDD and VSS
# straps, MESH_PITCH apart for each net. VDD straps are centred on the bump
# offset and VSS straps half a mesh pitch further, which puts every VSS bump
# (half a bump pitch from the VDD bumps) on a VSS strap as well. Strap
# offsets count from the core edge to the strap centre.
set mesh_pitch   $::env(MESH_PITCH)
set m8_width     $::env(MESH_WIDTH_M8)
set m9_width     $::env(MESH_WIDTH_M9)
set m8_spacing   [expr {$mesh_pitch / 2.0 - $m8_width}]
set m9_spacing   [expr {$mesh_pitch / 2.0 - $m9_width}]
set mesh_x       [expr {fmod($::env(BUMP_OFFSET) - $core_x0, $mesh_pitch)}]
set mesh_y       [expr {fmod($::env(BUMP_OFFSET_Y) - $core_y0, $mesh_pitch)}]
if {$mesh_x < $m9_width} {
    set mesh_x [expr {$mesh_x + $mesh_pitch}]
}
if {$mesh_y < $m8_width} {
    set mesh_y [expr {$mesh_y + $mesh_pitch}]
}

# The generator starts a strap pair with ground unless told otherwise.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $mesh_pitch -offset $mesh_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $mesh_pitch -offset $mesh_x -starts_with POWER

# V6 and V7 cuts need 0.078 um pitch and V8 cuts 0.114 um, wider than the
# generator's default arrays, to meet the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The core straps run right up to each macro, with no halo. Stopping them at
# the placement keep-out left the first row above a macro fed only along its
# rails, the worst drop of the floorplan.
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Die edges
# ----------------------------------------------------------------------------

# The mesh stops at the core, 2.16 um inside the die. A bump pad of the chip
# can lie over that margin, or be centred just off the block, and it feeds the
# block only where an M9 strap of its net runs under it. Every M9 strap is
# carried to EDGE_CLEARANCE from the south and north die edges and every M8
# strap to the same clearance from the west and east edges. The west and east
# edges get M9 straps of their own, the first at the clearance and each next
# one a mesh spacing further in, joined to every M8 strap of their net, so
# that a bump column just inside or off those edges still reaches the mesh.
set m8        [[ord::get_db_tech] findLayer M8]
set m9        [[ord::get_db_tech] findLayer M9]
set die       [$block getDieArea]
set clearance [expr {round($::env(EDGE_CLEARANCE) * $dbu)}]
set edge_x0   [expr {[$die xMin] + $clearance}]
set edge_x1   [expr {[$die xMax] - $clearance}]
set edge_y0   [expr {[$die yMin] + $clearance}]
set edge_y1   [expr {[$die yMax] - $clearance}]
set width     [expr {round($m9_width * $dbu)}]
set spacing   [expr {round($m9_spacing * $dbu)}]

# Each strap's ends, per net, layer and strap position
proc strap_ends {net layer} {
    set ends {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$layer getDirection] eq "VERTICAL"} {
                set key [list [$box xMin] [$box xMax]]
                set low [$box yMin]
                set high [$box yMax]
            } else {
                set key [list [$box yMin] [$box yMax]]
                set low [$box xMin]
                set high [$box xMax]
            }
            if {[dict exists $ends $key]} {
                lassign [dict get $ends $key] - old_low old_high
                set low  [expr {min($low, $old_low)}]
                set high [expr {max($high, $old_high)}]
            }
            dict set ends $key [list $swire $low $high]
        }
    }
    return $ends
}

# The M9 straps are the block's supply pins, so each M9 shape added here
# joins its net's pin too.
proc add_m9 {net swire x0 y0 x1 y1} {
    set m9 [[ord::get_db_tech] findLayer M9]
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
    set pin [lindex [[[ord::get_db_block] findBTerm [$net getName]] getBPins] 0]
    odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
}

set carried 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict for {key end} [strap_ends $net $m9] {
        lassign $key x0 x1
        lassign $end swire low high
        add_m9 $net $swire $x0 $edge_y0 $x1 $low
        add_m9 $net $swire $x0 $high $x1 $edge_y1
        incr carried
    }
    dict for {key end} [strap_ends $net $m8] {
        lassign $key y0 y1
        lassign $end swire low high
        odb::dbSBox_create $swire $m8 $edge_x0 $y0 $low $y1 STRIPE
        odb::dbSBox_create $swire $m8 $high $y0 $edge_x1 $y1 STRIPE
        incr carried
    }
}
puts "pdn: $carried M8 and M9 straps carried to [format %.2f $::env(EDGE_CLEARANCE)] um from the die edges"

# The edge straps take the V8 array of the mesh's own crossings, which have
# the same M8 and M9 widths.
proc mesh_via {net} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
                return $via
            }
        }
    }
    error "pdn: no M8 to M9 via on [$net getName]"
}

set edge_straps {}
set x0 $edge_x0
foreach name $::env(EDGE_NETS_WEST) {
    lappend edge_straps $name $x0
    set x0 [expr {$x0 + $width + $spacing}]
}
set x0 [expr {$edge_x1 - $width}]
foreach name $::env(EDGE_NETS_EAST) {
    lappend edge_straps $name $x0
    set x0 [expr {$x0 - $width - $spacing}]
}

foreach {name x0} $edge_straps {
    set net    [$block findNet $name]
    set via    [mesh_via $net]
    set joined 0
    dict for {key end} [strap_ends $net $m8] {
        lassign $key y0 y1
        lassign $end swire
        if {$y1 - $y0 != round($m8_width * $dbu)} {
            error "pdn: M8 strap of $name at y $y0 is not $m8_width um wide"
        }
        odb::dbSBox_create $swire $via [expr {$x0 + $width / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr joined
    }
    add_m9 $net $swire $x0 $edge_y0 [expr {$x0 + $width}] $edge_y1
    puts "pdn: $name edge strap at x [format %.3f [expr {double($x0) / $dbu}]] um, joined to $joined M8 straps"
}

# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

# The scan flops are ordered along a serpentine over bands of the core, and
# the order is cut into SCAN_CHAINS chains of equal length. SDFH has only QN,
# so each flop shifts the inverse of the one before it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($::env(SCAN_BAND) * $dbu)}]

proc scan_tail_forbidden {name} {
    foreach pattern $::env(SCAN_NO_TAIL) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

set chains $::env(SCAN_CHAINS)
set total  [llength $flops]
if {$total < $chains} {
    error "only $total scan flops for $chains chains"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set lengths {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $flops $first $last]

    # A chain never ends on a synchronizer's first stage, which would then
    # drive a port; such a tail trades places with the flop before it.
    if {[scan_tail_forbidden [[lindex $members end] getName]]} {
        set tail [lindex $members end]
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        if {[scan_tail_forbidden [[lindex $members end] getName]]} {
            error "chain $chain ends on two synchronizer first stages"
        }
    }

    set scan_in [$block findNet "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        error "no net for scan_in\[$chain\]"
    }
    set previous $scan_in
    foreach flop $members {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $flop]
    }

    # The scan_out buffer that synthesis tied low now repeats the chain's last QN.
    set scan_out [$block findNet "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    lassign [[lindex $members end] getLocation] x y
    $driver setLocation $x $y

    lappend lengths [llength $members]
    set first [expr {$last + 1}]
}

# Ties that fed only the scan outputs are left without loads.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
    if {$loads > 0} continue
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}

puts "scan stitch: $total flops on $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# ----------------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains restitched in clock tree order
# ----------------------------------------------------------------------------

# Neighbours on a chain stitched by location often hang on different branches
# of the tree, and hold repair then pays for their skew on the scan inputs.
# The chains are stitched again here in the order of a walk of the built tree,
# between the same ports.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree above each flop
# ----------------------------------------------------------------------------

# The clock pin of a buffer or an inverter is its only input, and that of a
# clock gate is CLK.
proc clock_input {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

proc is_clock_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

# Drivers from the clock source down to the flop's own clock net. The walk
# stops at the clock muxes, the first cells that are neither repeaters nor
# clock gates.
proc clock_branch {flop} {
    set branch {}
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set branch [linsert $branch 0 "port:[$net getName]"]
            break
        }
        set inst [$driver getInst]
        set branch [linsert $branch 0 [$inst getName]]
        if {![is_repeater $inst] && ![is_clock_gate $inst]} break
        set net [[clock_input $inst] getNet]
    }
    if {![llength $branch]} {
        error "flop [$flop getName] has no clock"
    }
    return $branch
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[scan_excluded [$inst getName]]} continue
    lappend flops $inst
}
set total  [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$total < $chains} {
    error "scan reorder: only $total scan flops for $chains chains"
}

# Each node of the tree is a driver, with the drivers below it and the flops
# on its own output net.
set children  {}
set net_flops {}
set parent    {}
set leaf      {}
foreach flop $flops {
    set branch [concat top [clock_branch $flop]]
    dict set leaf [$flop getName] [lindex $branch end]
    for {set level 1} {$level < [llength $branch]} {incr level} {
        set above [lindex $branch [expr {$level - 1}]]
        set node  [lindex $branch $level]
        if {![dict exists $parent $node]} {
            dict set parent $node $above
            dict lappend children $above $node
        }
    }
    dict lappend net_flops [lindex $branch end] $flop
}

# A link is on one net when both flops share their clock net, between
# siblings when their clock nets have one driver above them, and across the
# tree otherwise.
proc count_links {pairs} {
    global leaf parent
    set counts {same 0 sibling 0 across 0}
    foreach pair $pairs {
        lassign [lmap flop $pair {dict get $leaf [$flop getName]}] one two
        if {$one eq $two} {
            dict incr counts same
        } elseif {[dict get $parent $one] eq [dict get $parent $two]} {
            dict incr counts sibling
        } else {
            dict incr counts across
        }
    }
    format "%d on one clock net, %d between siblings, %d across the tree" \
        [dict get $counts same] [dict get $counts sibling] [dict get $counts across]
}

# The flop that drives a scan input, through any repeaters
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [input_net $inst]
    }
    return ""
}

set pairs {}
foreach flop $flops {
    set source [scan_source $flop]
    if {$source ne ""} {
        lappend pairs [list $source $flop]
    }
}
puts "scan reorder: links before, [count_links $pairs]"

# ----------------------------------------------------------------------------
# Walk of the tree
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Mean place of the flops below a node
proc node_centre {node} {
    global children net_flops centres
    if {[dict exists $centres $node]} {
        return [dict get $centres $node]
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $net_flops $node]} {
        foreach flop [dict get $net_flops $node] {
            lassign [location $flop] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
            lassign [node_centre $child] x y weight
            set sum_x [expr {$sum_x + $x * $weight}]
            set sum_y [expr {$sum_y + $y * $weight}]
            incr count $weight
        }
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    dict set centres $node $centre
    return $centre
}

# Items are visited nearest first from the place reached so far: the flops on
# a node's own net as one item, then each node below it. Within the node's
# own net the flops follow one another nearest first too.
proc walk {node} {
    global children net_flops order here
    set items {}
    if {[dict exists $net_flops $node]} {
        lappend items [list own [node_members_centre $node]]
    }
    if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
            lappend items [list $child [lrange [node_centre $child] 0 1]]
        }
    }
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $items]} {incr index} {
            set gap [distance $here [lindex $items $index 1]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        set item  [lindex $items $best 0]
        set items [lreplace $items $best $best]
        if {$item eq "own"} {
            walk_flops [dict get $net_flops $node]
        } else {
            walk $item
        }
    }
}

proc node_members_centre {node} {
    global net_flops
    set sum_x 0.0
    set sum_y 0.0
    foreach flop [dict get $net_flops $node] {
        lassign [location $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $net_flops $node]]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc walk_flops {left} {
    global order here
    while {[llength $left]} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $left]} {incr index} {
            set gap [distance $here [location [lindex $left $index]]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $flop
        set here [location $flop]
    }
}

# The walk starts at the first scan input pin, on the west edge.
set first_pin [$block findBTerm "scan_in\[0\]"]
if {$first_pin eq "NULL"} {
    error "scan reorder: no port scan_in\[0\]"
}
set box     [$first_pin getBBox]
set here    [list [$box xMin] [$box yMin]]
set centres {}
set order   {}
walk top
if {[llength $order] != $total} {
    error "scan reorder: the walk reached [llength $order] of $total scan flops"
}

# ----------------------------------------------------------------------------
# Ends of each chain
# ----------------------------------------------------------------------------

# The head net is the end of the repeaters that follow scan_in, the port
# buffer among them, up to the first net with another load.
proc head_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[lindex $loads 0] getInst] getFirstOutput]
        if {$net eq "NULL"} {
            error "scan reorder: a repeater after scan_in\[$chain\] drives nothing"
        }
        set net [$net getNet]
    }
}

# The tail repeater is the first of those that feed scan_out and nothing
# else. Its input moves from the old last flop to the new one.
proc tail_repeater {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set tail ""
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set inputs [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        if {$tail ne "" && [llength $inputs] != 1} break
        set tail [$driver getInst]
        set net  [input_net $tail]
    }
    if {$tail eq ""} {
        error "scan reorder: scan_out\[$chain\] is not driven by a repeater"
    }
    return $tail
}

set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend tails [tail_repeater $chain]
}

# ----------------------------------------------------------------------------
# Old links
# ----------------------------------------------------------------------------

set old_nets {}
foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
}
foreach tail $tails {
    set input [lindex [buffer_pins $tail] 0]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
}

# Repeaters that fed only the old links are left without loads. They go, and
# so in turn do those before them, but never a port buffer nor a cell under
# dont_touch. Nets are held by name, since a removed net's handle is stale.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed 0
while {[llength $old_nets]} {
    set net      [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
    set input [input_net $inst]
    if {[llength [$input getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend old_nets [$input getName]
    incr removed
}

# ----------------------------------------------------------------------------
# New links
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

proc scan_tail_forbidden {name} {
    foreach pattern $::env(SCAN_NO_TAIL) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set stitched {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set links [lrange $order $first $last]

    # A chain never ends on a synchronizer's first stage, which would then
    # drive a port; such a tail trades places with the flop before it.
    if {[scan_tail_forbidden [[lindex $links end] getName]]} {
        set links [lreplace $links end-1 end [lindex $links end] [lindex $links end-1]]
        if {[scan_tail_forbidden [[lindex $links end] getName]]} {
            error "scan reorder: chain $chain ends on two synchronizer first stages"
        }
    }

    set previous [head_net $chain]
    foreach flop $links {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set tail [lindex $tails $chain]
    [lindex [buffer_pins $tail] 0] connect $previous
    $tail setLocation {*}[location [lindex $links end]]
    $tail setPlacementStatus PLACED

    lappend stitched $links
    set first [expr {$last + 1}]
}

# ----------------------------------------------------------------------------
# Links by clock branch
# ----------------------------------------------------------------------------

set pairs {}
foreach links $stitched {
    foreach one [lrange $links 0 end-1] two [lrange $links 1 end] {
        lappend pairs [list $one $two]
    }
}
puts "scan reorder: links after, [count_links $pairs]"

set lengths [lmap links $stitched {llength $links}]
puts "scan reorder: $total flops on $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan reorder: [dict size $net_flops] clock nets, $removed repeaters of the old links removed"

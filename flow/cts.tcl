# ----------------------------------------------------------------------------
# cts.tcl
# Port buffers, clock trees, scan chains, timing and hold repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACE_DB)

# The tree is built on the functional mode at the slow corner. The other
# scenes join once the tree stands.
read_mode_sdc func slow

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires like M2 (51 ohm/um). The trees are routed
# on M4 and above, so they are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. The clock gates in front of the gated macro
# clock pins, and the one ungated pin, are taken off the clock net here and
# hung on the register tree once it stands.
set sram_clock_gates [detach_macro_clock_gates]
set sram_clock_pins  [detach_macro_clock_pins]
puts "cts: [llength $sram_clock_gates] SRAM clock gates and [llength $sram_clock_pins] SRAM clock pins detached"

# The clock muxes are fixed kit cells that the constraints name.
set_dont_touch [get_cells -hierarchical *clock_mux*]

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    {*}[router_options clock_tree_synthesis]

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each gate and the demand table's buffer stand at their macro's clock pin
# edge. The read and write gates of a two-port bank go on one net, because
# the register-file model's collision check rests on both ports seeing one
# clock.
set sram_buffers [buffer_macro_clock_pins $sram_clock_pins $::env(CTS_SRAM_BUFFER)]
set groups {}
foreach entry $sram_clock_gates {
    lassign $entry gate inst pin root
    place_at_clock_pin $gate $inst $pin
    dict lappend groups [$inst getName] [list [$gate findITerm CLK] $root]
}
foreach entry $sram_buffers {
    lassign $entry buffer inst root
    dict lappend groups [$inst getName] [list [lindex [buffer_pins $buffer] 0] $root]
}

# The SS/FF latency ratio of a tap differs from that of the register tree,
# so each tap is judged at both corners of func.
read_mode_sdc func {slow fast}
propagate_all_clocks func
set scenes  {func_slow func_fast}
set corners {slow fast}
set pins    [sram_clock_ports]

# Tree nets within reach of each group
set candidates {}
dict for {macro cells} $groups {
    set root [[ord::get_db_block] findNet [lindex $cells 0 1]]
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign [[[lindex $cell 0] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set spot [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set candidates $macro [nets_in_reach [clock_tree_nets $root] $spot $::env(CTS_SRAM_REACH)]
    if {![llength [dict get $candidates $macro]]} {
        error "cts: no tree net lies within $::env(CTS_SRAM_REACH) um of the clock gates of $macro"
    }
}

# The registers' mean arrival is measured on the tree as built. Then every
# group goes on its nearest candidate, to measure each cell's delay from its
# input to the macro pin. The arrival on another net is predicted from that
# net's pin nearest the group.
estimate_parasitics -placement
set references [sram_references $pins $scenes]
dict for {macro found} $candidates {
    connect_group [dict get $groups $macro] [lindex [lsort -real -index 2 $found] 0 0]
}
estimate_parasitics -placement
set cell_delay {}
dict for {macro ports} $pins {
    foreach port $ports {
        lassign $port name kind registers input
        foreach scene $scenes {
            dict set cell_delay $macro $name $scene \
                [expr {[rise_arrival [get_pins $macro/$name] $scene] - [rise_arrival $input $scene]}]
        }
    }
}

set ranked {}
dict for {macro found} $candidates {
    set scored {}
    foreach candidate $found {
        lassign $candidate net nearest distance
        set arrivals {}
        foreach port [dict get $pins $macro] {
            set name [lindex $port 0]
            foreach scene $scenes {
                dict set arrivals $name $scene \
                    [expr {[rise_arrival [iterm_pin $nearest] $scene] + [dict get $cell_delay $macro $name $scene]}]
            }
        }
        set error [lindex [tap_error [dict get $pins $macro] [dict get $references $macro] $arrivals $scenes $corners] 0]
        lappend scored [list $net $error]
    }
    dict set ranked $macro [lrange [lsort -real -index 1 $scored] 0 $::env(CTS_SRAM_TRIES)-1]
}

# Screening: each round puts every group on its next candidate and
# measures it on the estimated tree, with the other groups loading it too.
set tried {}
for {set round 0} {$round < $::env(CTS_SRAM_TRIES)} {incr round} {
    dict for {macro ordered} $ranked {
        if {$round < [llength $ordered]} {
            connect_group [dict get $groups $macro] [lindex $ordered $round 0]
        }
    }
    estimate_parasitics -placement
    set references [sram_references $pins $scenes]
    dict for {macro ordered} $ranked {
        if {$round >= [llength $ordered]} continue
        lassign [tap_figures $macro [dict get $pins $macro] [dict get $references $macro] $scenes $corners] \
            error slew figures
        dict lappend tried $macro [list [lindex $ordered $round 0] $error $slew $figures]
    }
}

# Choice: the groups take their nets in turn, the one with the worst best
# screening result first. Each takes the candidate that leaves every group
# placed so far, itself included, within its targets at both corners and
# within the clock slew limit at the macro pins, with the least share of
# tolerance. A tap loads its net, so a later tap can move an earlier one.
# The slew at a gate's own clock pin is not bound, because the gate
# restores it.
set order {}
dict for {macro results} $tried {
    set results [lsort -real -index 1 $results]
    dict set tried $macro $results
    lappend order [list $macro [lindex $results 0 1]]
}
dict for {macro cells} $groups {
    foreach cell $cells {
        [lindex $cell 0] disconnect
    }
}

set placed {}
foreach entry [lsort -real -decreasing -index 1 $order] {
    set macro [lindex $entry 0]
    set best ""
    set closest ""
    foreach result [dict get $tried $macro] {
        set net [lindex $result 0]
        connect_group [dict get $groups $macro] $net
        estimate_parasitics -placement
        set references [sram_references $pins $scenes]
        set worst 0.0
        set within 1
        foreach other [concat $placed [list $macro]] {
            lassign [tap_figures $other [dict get $pins $other] [dict get $references $other] $scenes $corners] \
                error slew figures
            set worst [expr {max($worst, $error)}]
            if {$error > 1.0 || $slew > $::env(CTS_MAX_SLEW)} {
                set within 0
            }
            if {$other eq $macro} {
                set own [list $error $slew $figures]
            }
        }
        if {$within && ($best eq "" || $worst < [lindex $best 1])} {
            set best [list $net $worst]
        }
        if {$closest eq "" || [lindex $own 0] < [lindex $closest 1]} {
            set closest [concat [list $net] $own]
        }
    }
    if {$best eq ""} {
        lassign $closest net error slew figures
        puts [format "tap: %s misses on every net tried, best %s, %.0f%% of tolerance, slew %.1f ps: %s" \
            [string map {\\ {}} $macro] [$net getName] [expr {100 * $error}] $slew [join $figures {, }]]
        error "cts: no tree net meets the SRAM clock latency targets of [string map {\\ {}} $macro]"
    }
    connect_group [dict get $groups $macro] [lindex $best 0]
    lappend placed $macro
}

estimate_parasitics -placement
set references [sram_references $pins $scenes]
dict for {macro cells} $groups {
    lassign [tap_figures $macro [dict get $pins $macro] [dict get $references $macro] $scenes $corners] \
        error slew figures
    puts [format "tap: %s on %s, %.0f%% of tolerance, slew %.1f ps: %s" [string map {\\ {}} $macro] \
        [[[lindex $cells 0 0] getNet] getName] [expr {100 * $error}] $slew [join $figures {, }]]
}

# The macro clock gates are sized for the macro clock pin.
set sram_gates [lmap entry $sram_clock_gates {lindex $entry 0}]
foreach gate $sram_gates {
    set_dont_touch [$gate getName]
}
puts "cts: [llength $sram_gates] SRAM clock gates and [llength $sram_buffers] SRAM leaf buffers tapped by latency target"

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------

# ctl_clk is core_clk divided outside the block, and the two trees meet on
# single-cycle paths. Its small tree is delayed at the root to the latency of
# the core tree.
set ::clock_tree_built 1
propagate_all_clocks func
estimate_parasitics -placement
set delay_buffers [balance_clock_latency ctl_clk $::env(CTL_CLOCK_MUX) core_clk $::env(CTS_DELAY_BUFFER) func_slow]
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# only known now, so every mode's constraints are read again.
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow fast}
}
propagate_all_clocks $::env(MODES)

# A restitched chain can start or end far from its port on the west edge,
# and those long nets are buffered before timing repair.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
report_stage tree
write_db $::env(STAGE_DIR)/tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Every scene is loaded, so the fast corner of func, shift and mbist is
# repaired at once.
# The platform bars the xp sizes for pin access, the delay cells among them.
# Hold repair may use the delay cells, which need a third of the buffers.
set cells_before [llength [[ord::get_db_block] getInsts]]
estimate_parasitics -placement
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[router_options repair_hold]
set_dont_use $::env(HOLD_CELLS)
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "cts: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks, reports and save
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_stage cts [list hold_buffers $hold_buffers sram_clock_gates [llength $sram_gates] sram_leaf_buffers [llength $sram_buffers] \
    ctl_delay_buffers $delay_buffers]

write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

# ----------------------------------------------------------------------------
# backend.tcl
# Modes, scenes, clock pins and reports of the back end
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Router options
# ----------------------------------------------------------------------------

# Options that only the installed router has come from its hooks file. Any
# other OpenROAD-compatible router runs the steps without them.
proc router_options {step} {
    return {}
}
if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)]} {
    source $::env(ROUTER_HOOKS)
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# A mode's scenes must stand before its constraints are read, because the
# port budgets measure the clock arrival at each of them.
proc read_mode_sdc {mode corners} {
    set_mode $mode
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach corner $corners {
        if {"${mode}_$corner" ni $scenes} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    read_flow_sdc $::env(SDC_DIR)/$mode.sdc
}

# The SRAMs have one view, which serves both corners.
proc corner_libraries {corner} {
    switch $corner {
        slow    { set libraries $::env(SLOW_LIB_FILES) }
        fast    { set libraries $::env(FAST_LIB_FILES) }
        typical { set libraries $::env(TYP_LIB_FILES) }
    }
    concat $libraries $::env(MACRO_LIB_FILES)
}

proc propagate_all_clocks {modes} {
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 0
    }
    set cell [lindex $cell 0]
    expr {[$cell is_buffer] || [$cell is_inverter]}
}

# A port must meet a buffer or an inverter alone. A clock port may also meet
# exactly one cell, here its clock mux. The buffer stands at the port, with
# the port on one side and all the logic on the other. The port keeps its
# own net, since a netlist names that net after the port.
proc buffer_bare_ports {buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set added  0
    set kept   {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set bare [lsearch -all -inline -not [lmap iterm $iterms {is_repeater [$iterm getInst]}] 1]
        if {![llength $bare]} continue
        if {[llength $iterms] == 1 && [$bterm getName] in $::env(CLOCK_PORTS)} continue

        set cell  [odb::dbInst_create $block $master "port_buffer_$added"]
        set inner [odb::dbNet_create $block "port_net_$added"]
        lassign [buffer_pins $cell] input output
        foreach iterm $iterms {
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            $input  connect $net
            $output connect $inner
        } else {
            $input  connect $inner
            $output connect $net
        }
        lassign [pin_center $bterm] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend kept [$cell getName] [$net getName]
        incr added
    }

    # Timing repair takes out buffers that gain no time, such as those of the
    # asynchronous inputs, and may hang logic on a port net, so the buffers
    # and the port nets are kept by dont_touch.
    if {$added} {
        set_dont_touch $kept
    }
    puts "ports: $added port buffers added"
    return $added
}

proc buffer_pins {inst} {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    list $input $output
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc detach_macro_clock_pins {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [macro_clock_gate $net] ne ""} continue
            lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# The clock gate in front of a macro clock pin, or an empty string where the
# pin hangs on the clock net itself
proc macro_clock_gate {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match $::env(MACRO_CLOCK_GATE) [[$gate getMaster] getName]]} {
        return ""
    }
    return $gate
}

# Each gated macro clock pin keeps its gate. The gate's own clock pin is what
# leaves the clock net, so the tree builder neither sees the macro nor buffers
# past the gate.
proc detach_macro_clock_gates {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set gate [macro_clock_gate $net]
            if {$gate eq ""} continue
            set clock_pin [$gate findITerm CLK]
            set root [$clock_pin getNet]
            if {$root eq "NULL"} {
                error "macro clock gate [$gate getName] has no clock"
            }
            lappend detached [list $gate $inst [[$iterm getMTerm] getName] [$root getName]]
            $clock_pin disconnect
        }
    }
    return $detached
}

# Nets of a clock tree above its leaves, from the root net down through its
# repeaters. The walk stops at the register clock gates, so no net below one
# is taken, and a net that clocks a flip-flop is left out, so a tap never
# delays registers directly.
proc clock_tree_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $found [$net getName]]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists [register_clock_pins] [string map {\\ {}} [$inst getName]]]} {
                set leaf 1
            }
            if {[[$inst getMaster] isBlock] || ![is_repeater $inst]} continue
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                lappend nets $out
            }
        }
        dict set found [$net getName] [expr {$leaf ? "" : $net}]
    }
    lsearch -all -inline -not -exact [dict values $found] ""
}

# Each SRAM gets a buffer of its own at its clock pin edge, which drives the
# pins that were taken off the tree. Its input is connected later.
proc buffer_macro_clock_pins {detached buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set macros {}
    foreach entry $detached {
        lassign $entry inst pin root
        dict lappend macros [$inst getName] $entry
    }
    set added {}
    dict for {name entries} $macros {
        lassign [lindex $entries 0] inst pin root
        set index  [llength $added]
        set cell   [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
        set output [odb::dbNet_create $block "sram_clock_$index"]
        $output setSigType CLOCK
        [lindex [buffer_pins $cell] 1] connect $output
        foreach entry $entries {
            lassign $entry inst pin
            [$inst findITerm $pin] connect $output
        }
        place_at_clock_pin $cell $inst $pin
        lappend added [list $cell $inst $root]
    }
    return $added
}

proc place_at_clock_pin {cell inst pin} {
    lassign [pin_center [$inst findITerm $pin]] px py
    lassign [macro_edge_spot $inst $px $py [[$cell getMaster] getWidth]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# Tree nets that have a pin within reach of a spot, with that pin's
# distance in um
proc nets_in_reach {nets spot reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $spot sx sy
    set found {}
    foreach net $nets {
        set best 1e18
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq "NULL"} continue
            lassign [pin_center $iterm] px py
            set distance [expr {double(abs($px - $sx) + abs($py - $sy)) / $dbu}]
            if {$distance < $best} {
                set best $distance
                set nearest $iterm
            }
        }
        if {$nearest ne "" && $best <= $reach} {
            lappend found [list $net $nearest $best]
        }
    }
    return $found
}

proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no input"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spot just outside the macro edge that holds the pin, on the pin's row.
proc macro_edge_spot {inst px py width} {
    set box   [$inst getBBox]
    set block [ord::get_db_block]
    set gap   [expr {int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    if {abs($px - [$box xMax]) < abs($px - [$box xMin])} {
        set x [expr {[$box xMax] + $gap}]
    } else {
        set x [expr {[$box xMin] - $gap - $width}]
    }
    list $x $py
}

# ----------------------------------------------------------------------------
# SRAM clock latency
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin in one scene. A pin
# property gives the extremes over every scene loaded, so the arrival is read
# from the scene's own report.
proc rise_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock edge reaches [get_full_name $pin] in $scene"
    }
    return $late
}

# Input and output pins of the port that a macro clock pin clocks. The
# two-port banks name their read pins r* and their write pins w*.
proc macro_port_pins {macro clock_pin direction} {
    set found {}
    foreach pin [get_pins -quiet $macro/* -filter "direction == $direction"] {
        set name [get_property $pin lib_pin_name]
        if {$name eq $clock_pin} continue
        if {$clock_pin eq "rclk" && ![string match r* $name]} continue
        if {$clock_pin eq "wclk" && ![string match w* $name]} continue
        lappend found $pin
    }
    return $found
}

# Clock pin of every flip-flop by instance name, macros left out
proc register_clock_pins {} {
    if {![info exists ::register_clock_pins]} {
        set ::register_clock_pins {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} continue
            dict set ::register_clock_pins [get_full_name $cell] $pin
        }
    }
    return $::register_clock_pins
}

# Clock pins of the registers that launch a macro's inputs, the enables of
# its clock gates among them, or capture its read data. Both ports of a
# two-port bank count from the same registers, since both take one clock.
proc macro_registers {macro gates} {
    set inputs {}
    set outputs {}
    foreach name {clk rclk wclk} {
        lappend inputs  {*}[macro_port_pins $macro $name input]
        lappend outputs {*}[macro_port_pins $macro $name output]
    }
    foreach gate $gates {
        lappend inputs [get_pins $gate/ENA]
    }
    set cells [get_cells -of_objects [get_fanin -to [lsort -unique $inputs] -startpoints_only -trace_arcs enabled]]
    lappend cells {*}[get_fanout -from [lsort -unique $outputs] -endpoints_only -only_cells -trace_arcs enabled]
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists [register_clock_pins] $name]} {
            dict set found $name [dict get [register_clock_pins] $name]
        }
    }
    if {![dict size $found]} {
        error "no register launches or captures the data of $macro"
    }
    dict values $found
}

proc mean_rise_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# Every SRAM clock pin as macro, pin name, macro kind and the gate or
# buffer that drives it
proc sram_clock_drivers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $driver]
        }
    }
    return $found
}

# The clock pins of each macro, each with its kind, the clock pins of the
# macro's registers, the clock input of the cell that drives it and that
# cell's name where it is a clock gate
proc sram_clock_ports {} {
    set drivers {}
    foreach entry [sram_clock_drivers] {
        lassign $entry macro name kind driver
        dict lappend drivers $macro [list $name $kind $driver]
    }
    set ports {}
    dict for {macro entries} $drivers {
        set gates {}
        foreach entry $entries {
            set driver [lindex $entry 2]
            if {[string match $::env(MACRO_CLOCK_GATE) [[$driver getMaster] getName]]} {
                lappend gates [$driver getName]
            }
        }
        set registers [macro_registers $macro $gates]
        foreach entry $entries {
            lassign $entry name kind driver
            set gate ""
            if {[$driver getName] in $gates} {
                set gate  [$driver getName]
                set input [get_pins $gate/CLK]
            } else {
                set input [iterm_pin [lindex [buffer_pins $driver] 0]]
            }
            dict lappend ports $macro [list $name $kind $registers $input $gate]
        }
    }
    return $ports
}

# Mean arrival at the registers of each SRAM clock pin, by scene. Many
# registers serve several macros, so each is read once.
proc sram_references {ports scenes} {
    set arrivals {}
    set references {}
    dict for {macro entries} $ports {
        foreach entry $entries {
            lassign $entry name kind registers
            foreach scene $scenes {
                set sum 0.0
                foreach pin $registers {
                    set key [list $pin $scene]
                    if {![dict exists $arrivals $key]} {
                        dict set arrivals $key [rise_arrival $pin $scene]
                    }
                    set sum [expr {$sum + [dict get $arrivals $key]}]
                }
                dict set references $macro $name $scene [expr {$sum / [llength $registers]}]
            }
        }
    }
    return $references
}

# The largest share of its tolerance that a macro's clock pins take at any
# corner, with the offset of each pin. A share above 1 misses the target.
proc tap_error {entries references arrivals scenes corners} {
    set worst 0.0
    set figures {}
    foreach entry $entries {
        lassign $entry name kind
        foreach scene $scenes corner $corners {
            lassign [latency_target $kind $corner] target tolerance
            set offset [expr {[dict get $arrivals $name $scene] - [dict get $references $name $scene]}]
            set worst  [expr {max($worst, abs($offset - $target) / double($tolerance))}]
            lappend figures [format "%s %s %+.1f ps" $name $corner $offset]
        }
    }
    list $worst $figures
}

# Share of tolerance, worst slew at the macro pins and the offsets of a
# macro's clock pins as they are now connected
proc tap_figures {macro entries references scenes corners} {
    set arrivals {}
    set slew 0.0
    foreach entry $entries {
        set pin [get_pins $macro/[lindex $entry 0]]
        foreach scene $scenes {
            dict set arrivals [lindex $entry 0] $scene [rise_arrival $pin $scene]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lassign [tap_error $entries $references $arrivals $scenes $corners] error figures
    list $error $slew $figures
}

proc connect_group {cells net} {
    foreach cell $cells {
        set input [lindex $cell 0]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
    }
}

# Target and tolerance of a macro kind at a corner, in ps
proc latency_target {kind corner} {
    set settings [dict create slow $::env(SRAM_LATENCY_SLOW) fast $::env(SRAM_LATENCY_FAST)]
    set targets [dict get $settings $corner]
    set at [lsearch -exact $targets $kind]
    if {$at < 0} {
        error "no $corner latency target for $kind"
    }
    lrange $targets $at+1 $at+2
}

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------

# Delays the tree of a clock by a chain of buffers at its root until its mean
# register latency in one scene is within half a buffer of the reference
# clock's. The chain stands at the clock mux, so it serves scan_clk as well.
proc balance_clock_latency {clock mux reference buffer scene} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set mux   [$block findInst $mux]
    lassign [$mux getLocation] x y
    set spot  [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set first [expr {[mean_clock_arrival $reference $scene] - [mean_clock_arrival $clock $scene]}]
    puts [format "balance: %s is %.1f ps ahead of %s" $clock $first $reference]

    # The mux is dont_touch, which would also bar a buffer after it.
    unset_dont_touch [$mux getName]

    # The step is the delay of one buffer of the chain, as measured so far.
    set gap   $first
    set step  0.0
    set chain 0
    while {$gap > $step / 2} {
        set root [[$mux getFirstOutput] getNet]
        insert_buffer -net [$root getName] -buffer_cell $buffer \
            -buffer_name ${clock}_delay -net_name ${clock}_delay_net -location $spot
        incr chain
        estimate_parasitics -placement
        set gap  [expr {[mean_clock_arrival $reference $scene] - [mean_clock_arrival $clock $scene]}]
        set step [expr {($first - $gap) / $chain}]
        if {$chain > 40} {
            error "balance: $clock still [format %.1f $gap] ps ahead after $chain buffers"
        }
    }
    set_dont_touch [$mux getName]
    puts [format "balance: %d buffers on %s, %.1f ps left" $chain $clock $gap]
    return $chain
}

# ----------------------------------------------------------------------------
# ECO helpers
# ----------------------------------------------------------------------------

proc worst_slack_all {side} {
    set worst 1e9
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set worst [expr {min($worst, [worst_slack -$side -scene $scene])}]
    }
    return $worst
}

proc count_limit_violations {} {
    set count 0
    foreach kind {max_slew max_capacitance max_fanout} {
        with_output_to_variable text {
            report_check_types -$kind -violators
        }
        incr count [regexp -all -line {VIOLATED} $text]
    }
    return $count
}

# Master and place of every instance, and the pins on every net.
proc layout_snapshot {} {
    set cells {}
    set nets  {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    list $cells $nets
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

proc changed_cells {snapshot} {
    set cells [lindex $snapshot 0]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]
            || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Nets whose pins changed, or whose cells were resized or moved.
proc changed_nets {snapshot} {
    lassign $snapshot cells nets
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [net_pins $net]
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            if {[dict get $cells [$inst getName]] ne $now} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

proc lock_cells_except {cells} {
    set free {}
    foreach inst $cells {
        dict set free [$inst getName] 1
    }
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend ::eco_locked $inst
    }
}

proc unlock_cells {} {
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Gates and counts
# ----------------------------------------------------------------------------

proc check_route_gate {gate} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach side {max min} {
            set slack [worst_slack -$side -scene $scene]
            if {$slack < -$gate} {
                error [format "%s %s slack %.1f ps is past the gate of -%s ps" $scene $side $slack $gate]
            }
        }
    }
}

# Worst slew at a register or macro clock pin, over the scenes loaded.
proc worst_clock_pin_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc count_route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slack of every scene, into the stage's report and summary. Extra figures
# come as a list of names and values.
proc report_stage {stage {extra {}}} {
    set report  $::env(STAGE_DIR)/$stage.rpt
    set summary [open $::env(STAGE_DIR)/$stage.summary w]
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        report_checks -path_delay max -scenes $scene -group_path_count 20 -format end -digits 1 >> $report
        report_checks -path_delay min -scenes $scene -group_path_count 20 -format end -digits 1 >> $report
        foreach side {max min} {
            set name [dict get {max setup min hold} $side]
            set line [format "%-12s %-6s wns %8.1f ps  tns %10.1f ps" $scene $name \
                [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
            puts $summary $line
            puts "$stage: $line"
        }
    }
    report_clock_skew -digits 1 >> $report
    report_design_area >> $report
    foreach {name value} $extra {
        puts $summary [format "%-12s %s" $name $value]
    }
    close $summary
}

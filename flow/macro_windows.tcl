# ----------------------------------------------------------------------------
# macro_windows.tcl
# Windows of SRAM clock arrival from the built layout
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# One corner a session, so every pin property belongs to that corner
set corner $::env(MACRO_CLOCK_CORNER)
set scene  func_$corner
set ::clock_tree_built 1
read_mode_sdc func $corner
propagate_all_clocks func
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Hold repair names its cells hold<N>. The delay of a chain in front of a
# macro input or a gate's enable is taken off that pin's hold slack, since
# the window must hold without such cells.
proc hold_chain_delay {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    set first ""
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        set first [$driver getInst]
        set driver [[input_net $first] getFirstOutput]
    }
    if {$first eq ""} {
        return 0.0
    }
    foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal]} {
            set start [get_pins [$first getName]/[[$iterm getMTerm] getName]]
        }
    }
    set end_time   [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set start_time [expr {min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
    expr {$end_time - $start_time}
}

proc worst_slack_of {pins side} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
    return $worst
}

proc worst_hold_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_min] - [hold_chain_delay $pin])}]
    }
    return $worst
}

# Smallest of a dict of slacks, with its name
proc binding {slacks} {
    set found [list 1e9 --]
    dict for {name slack} $slacks {
        if {$slack < [lindex $found 0]} {
            set found [list $slack $name]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Window of each pin
# ----------------------------------------------------------------------------

# Offsets count from the mean arrival at the macro's registers. A slack
# moves the edge of the window by its full value, which is exact where the
# macro clock takes the late derate and errs early where it takes the early.
# Every edge is taken at both corners. The macro models hold one table for
# every corner, so the edges that rest on the macro's own timing are
# estimates.
set out [open $::env(MACRO_CLOCK_OUT) w]
puts $out [format "%-6s %-32s %-20s %9s %9s %12s %12s %9s %10s %10s %11s %11s %-12s %9s %-12s" corner pin \
    kind registers offset_ps input_setup enable_setup read_hold read_setup input_hold enable_hold earliest_ps \
    earliest_by latest_ps latest_by]
set windows {}
dict for {macro entries} [sram_clock_ports] {
    set reference [mean_rise_arrival [lindex $entries 0 2] $scene]
    foreach entry $entries {
        lassign $entry name kind registers input gate
        set arrival [rise_arrival [get_pins $macro/$name] $scene]
        set offset  [expr {$arrival - $reference}]
        set inputs  [macro_port_pins $macro $name input]
        set outputs [macro_port_pins $macro $name output]

        # earliest edge from setup of the inputs and the enable, hold of the read data
        set early [dict create "input setup" [worst_slack_of $inputs max] "enable setup" 1e9 \
            "read hold" [worst_slack_of $outputs min]]

        # latest edge from setup of the read data, hold of the inputs and the enable
        set late [dict create "read setup" [worst_slack_of $outputs max] "input hold" [worst_hold_of $inputs] \
            "enable hold" 1e9]

        if {$gate ne ""} {
            dict set early "enable setup" [get_property [get_pins $gate/ENA] slack_max]
            dict set late  "enable hold"  [worst_hold_of [get_pins $gate/ENA]]
        }
        lassign [binding $early] early_slack early_by
        lassign [binding $late]  late_slack  late_by
        set earliest [expr {$offset - $early_slack}]
        set latest   [expr {$offset + $late_slack}]

        set shown [lmap value [list [dict get $early "input setup"] [dict get $early "enable setup"] \
            [dict get $early "read hold"] [dict get $late "read setup"] [dict get $late "input hold"] \
            [dict get $late "enable hold"] $earliest] {
            expr {abs($value) > 1e8 ? "--" : [format %.1f $value]}
        }]
        set short [string map {\\ {} .u_ram.u_ram {}} $macro/$name]
        puts $out [format "%-6s %-32s %-20s %9d %9.1f %12s %12s %9s %10s %10s %11s %11s %-12s %9.1f %-12s" $corner \
            [string map {\\ {}} $macro/$name] $kind [llength $registers] $offset {*}$shown \
            [string map {" " _} $early_by] $latest [string map {" " _} $late_by]]
        if {![dict exists $windows $kind]} {
            dict set windows $kind [list -1e9 -- 1e9 --]
        }
        lassign [dict get $windows $kind] low low_by high high_by
        if {$earliest > $low} {
            set low    $earliest
            set low_by "$short $early_by"
        }
        if {$latest < $high} {
            set high    $latest
            set high_by "$short $late_by"
        }
        dict set windows $kind [list $low $low_by $high $high_by]
    }
}

# ----------------------------------------------------------------------------
# Window of each kind
# ----------------------------------------------------------------------------

dict for {kind window} $windows {
    lassign $window low low_by high high_by
    puts $out [format "%-6s window %-20s earliest %8.1f ps (%s), latest %8.1f ps (%s), centre %8.2f ps, half width %7.2f ps" \
        $corner $kind $low $low_by $high $high_by [expr {($low + $high) / 2}] [expr {($high - $low) / 2}]]
}
close $out

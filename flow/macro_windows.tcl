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
# macro input is taken off that input's hold slack, since the window must
# hold without such cells.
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

# ----------------------------------------------------------------------------
# Window of each pin
# ----------------------------------------------------------------------------

# Offsets count from the mean arrival at the macro's registers. A slack
# moves the edge of the window by its full value, which is exact where the
# macro clock takes the late derate and errs early where it takes the early.
set out [open $::env(MACRO_CLOCK_OUT) w]
puts $out [format "%-6s %-32s %-20s %9s %12s %10s %9s %8s %9s %9s %11s %9s" corner pin kind registers \
    reference_ps arrival_ps offset_ps input_ps enable_ps output_ps earliest_ps latest_ps]
set windows {}
dict for {macro entries} [sram_clock_ports] {
    set reference [mean_rise_arrival [lindex $entries 0 2] $scene]
    foreach entry $entries {
        lassign $entry name kind registers input gate
        set arrival [rise_arrival [get_pins $macro/$name] $scene]
        set offset  [expr {$arrival - $reference}]
        set inputs  [macro_port_pins $macro $name input]
        set outputs [macro_port_pins $macro $name output]
        set enable  1e9
        set output  1e9

        if {$corner eq "slow"} {
            set input [worst_slack_of $inputs max]
            if {$gate ne ""} {
                set enable [get_property [get_pins $gate/ENA] slack_max]
            }
            if {[llength $outputs]} {
                set output [worst_slack_of $outputs max]
            }
            set earliest [expr {$offset - min($input, $enable)}]
            set latest   [expr {$offset + $output}]
        } else {
            set input 1e9
            foreach pin $inputs {
                set input [expr {min($input, [get_property $pin slack_min] - [hold_chain_delay $pin])}]
            }
            if {[llength $outputs]} {
                set output [worst_slack_of $outputs min]
            }
            set earliest [expr {$offset - $output}]
            set latest   [expr {$offset + $input}]
        }

        set shown [lmap value [list $input $enable $output $earliest $latest] {
            expr {abs($value) > 1e8 ? "--" : [format %.1f $value]}
        }]
        puts $out [format "%-6s %-32s %-20s %9d %12.1f %10.1f %9.1f %8s %9s %9s %11s %9s" $corner \
            [string map {\\ {}} $macro/$name] $kind [llength $registers] $reference $arrival $offset {*}$shown]
        if {![dict exists $windows $kind]} {
            dict set windows $kind [list -1e9 1e9]
        }
        lassign [dict get $windows $kind] low high
        dict set windows $kind [list [expr {max($low, $earliest)}] [expr {min($high, $latest)}]]
    }
}

# ----------------------------------------------------------------------------
# Window of each kind
# ----------------------------------------------------------------------------

dict for {kind window} $windows {
    lassign $window low high
    puts $out [format "%-6s window %-20s earliest %8.1f ps, latest %8.1f ps, centre %8.1f ps, half width %7.1f ps" \
        $corner $kind $low $high [expr {($low + $high) / 2}] [expr {($high - $low) / 2}]]
}
close $out

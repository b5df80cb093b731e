# ----------------------------------------------------------------------------
# macro_clocks.tcl
# SRAM clock latency against targets, slew and input timing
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
set ::clock_tree_built 1
read_mode_sdc func $corner
propagate_all_clocks func
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set out   [open $::env(MACRO_CLOCK_OUT) w]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# A pin's enable is the gate's ENA where a gate drives it, else the macro's
# own enable pin of that port. The offset counts from the mean arrival at
# the macro's registers and must lie within the kind's tolerance of its
# target.
set enable_pin [dict create clk ce_in rclk ren_in wclk wen_in]
set scene      func_$corner
set pins       0
set missed     0

puts $out [format "%-6s %-32s %-20s %7s %10s %12s %9s %13s %13s %-4s %15s %13s" corner pin driver slew_ps \
    arrival_ps reference_ps offset_ps target_ps difference_ps verdict enable_setup_ps input_hold_ps]
dict for {macro entries} [sram_clock_ports] {
    set reference [mean_rise_arrival [lindex $entries 0 2] $scene]
    foreach entry $entries {
        lassign $entry name kind registers input gate
        set pin    [get_pins $macro/$name]
        set driver [get_property [get_cells -of_objects $input] ref_name]
        if {$gate ne ""} {
            set enable [get_pins $gate/ENA]
        } else {
            set enable [get_pins $macro/[dict get $enable_pin $name]]
        }

        # worst hold slack over the port's data, address and enable pins
        set hold 1e9
        foreach data [macro_port_pins $macro $name input] {
            set hold [expr {min($hold, [get_property $data slack_min])}]
        }

        set arrival [rise_arrival $pin $scene]
        set offset  [expr {$arrival - $reference}]
        lassign [latency_target $kind $corner] target tolerance
        set difference [expr {$offset - $target}]
        set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
        incr pins
        if {$verdict ne "pass"} {
            incr missed
        }
        puts $out [format "%-6s %-32s %-20s %7.1f %10.1f %12.1f %9.1f %13s %+13.1f %-4s %15.1f %13.1f" $corner \
            [string map {\\ {}} $macro/$name] $driver [get_property $pin slew_max] $arrival $reference $offset \
            [format "%.0f +/- %.0f" $target $tolerance] $difference $verdict [get_property $enable slack_max] $hold]
    }
}
if {!$pins} {
    error "no SRAM clock pin found in $::env(FINAL_DB)"
}
puts $out [format "%s latency: %d of %d SRAM clock pins within target" $corner [expr {$pins - $missed}] $pins]

# ----------------------------------------------------------------------------
# Hold delay cells on SRAM inputs
# ----------------------------------------------------------------------------

# Hold repair names its cells hold<N>. A chain of them ahead of a macro
# input counts once for each cell.
set chained 0
set inputs  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set driver [[$iterm getNet] getFirstOutput]
        set seen 0
        while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            incr seen
            set driver [[input_net [$driver getInst]] getFirstOutput]
        }
        incr chained $seen
        if {$seen} {
            incr inputs
        }
    }
}
puts $out "$corner hold cells on SRAM inputs: $chained on $inputs inputs"

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Cell types from the clock mux down to a clock input, and the reason the
# walk stopped short of a clock mux, if it did
proc clock_path {iterm} {
    set cells     {}
    set inverters 0
    set net       [$iterm getNet]
    while {[llength $cells] < 100} {
        if {$net eq "NULL"} {
            return [list $cells $inverters "unconnected input"]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $cells $inverters "no cell drives [$net getName]"]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set cells  [linsert $cells 0 $master]
        if {[string match *clock_mux* [$inst getName]]} {
            return [list $cells $inverters ""]
        }
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            return [list $cells $inverters "[string map {\\ {}} [$inst getName]] is no buffer"]
        }
        if {[$cell is_inverter]} {
            incr inverters
        }
        set net [input_net $inst]
    }
    error "clock path of [$iterm getName] runs past 100 cells"
}

# Each SRAM gate and the demand table's buffer must take core_clk from its
# clock mux through buffers alone, or an even number of inverters. The
# path does not change with corner, so it is listed at SS alone.
if {$corner eq "slow"} {
    set drivers 0
    set wrong   0
    puts $out [format "%-6s %-42s %-10s %-7s %s" path driver clock verdict "cells from the clock mux"]
    dict for {macro entries} [sram_clock_ports] {
        foreach entry $entries {
            set input [lindex $entry 3]
            set iterm [$block findITerm [get_full_name $input]]
            lassign [clock_path $iterm] cells inverters stop
            lappend cells [get_property [get_cells -of_objects $input] ref_name]

            with_output_to_variable text {
                report_arrival -scene $scene -digits 3 $input
            }
            set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\((\S+) \^\)} $text] {set clock}]]

            set reasons {}
            if {$stop ne ""} {
                lappend reasons $stop
            }
            if {$inverters % 2} {
                lappend reasons "$inverters inverters"
            }
            if {$clocks ne "core_clk"} {
                lappend reasons "clock is not core_clk"
            }
            set verdict [expr {[llength $reasons] ? "FAIL" : "pass"}]
            if {[llength $reasons]} {
                incr wrong
            }
            incr drivers
            puts $out [format "%-6s %-42s %-10s %-7s %s%s" path [string map {\\ {}} [get_full_name $input]] \
                [expr {[llength $clocks] ? [join $clocks ,] : "none"}] $verdict [join $cells " > "] \
                [expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]]
        }
    }
    if {!$drivers} {
        error "no SRAM clock gate or buffer found in $::env(FINAL_DB)"
    }
    puts $out [format "clock paths: %d of %d SRAM clock drivers on core_clk through buffers from the clock mux" \
        [expr {$drivers - $wrong}] $drivers]
}
close $out

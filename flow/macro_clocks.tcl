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
close $out

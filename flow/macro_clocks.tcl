# ----------------------------------------------------------------------------
# macro_clocks.tcl
# Clock and input timing at the SRAM pins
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
# own enable pin of that port.
set enable_pin [dict create clk ce_in rclk ren_in wclk wen_in]

puts $out [format "%-6s %-36s %-22s %8s %8s %8s %8s" \
    corner pin driver slew_ps rise_ps enable_setup_ps input_hold_ps]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set name   [[$iterm getMTerm] getName]
        set pin    [get_pins $macro/$name]
        set driver [[$iterm getNet] getFirstOutput]
        set cell   [[[$driver getInst] getMaster] getName]
        if {[string match $::env(MACRO_CLOCK_GATE) $cell]} {
            set enable [get_pins [[$driver getInst] getName]/ENA]
        } else {
            set enable [get_pins $macro/[dict get $enable_pin $name]]
        }

        # worst hold slack over the port's data, address and enable pins
        set hold 1e9
        foreach data [$inst getITerms] {
            if {![$data isInputSignal] || [$data getNet] eq "NULL"} continue
            set data_name [[$data getMTerm] getName]
            if {[dict exists $enable_pin $data_name]} continue
            if {$name eq "rclk" && ![string match r* $data_name]} continue
            if {$name eq "wclk" && ![string match w* $data_name]} continue
            set hold [expr {min($hold, [get_property [get_pins $macro/$data_name] slack_min])}]
        }
        puts $out [format "%-6s %-36s %-22s %8.1f %8.1f %8.1f %8.1f" $corner $macro/$name $cell \
            [get_property $pin slew_max] [get_property $pin arrival_max_rise] \
            [get_property $enable slack_max] $hold]
    }
}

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

# ----------------------------------------------------------------------------
# hold_census.tcl
# Hold buffers on scan and functional paths
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CENSUS_DB)

set ::clock_tree_built 1
read_mode_sdc func {slow fast}
propagate_all_clocks func

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Paths of each hold buffer
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. A buffer is on a scan path when
# every pin that it reaches through repeaters is a scan input or a scan
# output port, on a functional path when none is, and mixed otherwise.
proc reached_pins {net} {
    set pins {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend pins scan
            } else {
                lappend pins functional
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [expr {[string match scan_out* [$bterm getName]] ? "scan" : "functional"}]
        }
    }
    return $pins
}

set kinds {scan functional mixed}
foreach kind $kinds {
    dict set members $kind {}
    dict set kind_area $kind 0.0
}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set pins [lsort -unique [reached_pins [[$inst getFirstOutput] getNet]]]
    if {$pins eq "scan"} {
        set kind scan
    } elseif {$pins eq "functional"} {
        set kind functional
    } elseif {$pins eq ""} {
        error "hold buffer [$inst getName] drives nothing"
    } else {
        set kind mixed
    }
    set master [$inst getMaster]
    dict lappend members $kind [$inst getName]
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power at the timer's default activity in func. The timer carries that
# activity through the scan multiplexers as if scan_en toggled, so the dynamic
# figures follow the chain order, and only leakage compares across orders. A
# row that cannot be read stops the census rather than leaving a cell out.
proc power_sum {names scene} {
    set leakage 0.0
    set total   0.0
    if {![llength $names]} {
        return [list $leakage $total]
    }
    with_output_to_variable text {
        report_power -instances [get_cells $names] -scene $scene -digits 4
    }
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(hold\d+)\s*$} $line -> internal switching leak sum name]} {
            set leakage [expr {$leakage + $leak}]
            set total   [expr {$total + $sum}]
            incr rows
        }
    }
    if {$rows != [llength $names]} {
        error "power report of $scene has $rows rows for [llength $names] hold buffers"
    }
    list $leakage $total
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set summary [open $::env(CENSUS_OUT) w]
puts $summary [format "%-11s %6s %9s %12s %12s %12s %12s" kind cells um2 \
    "leak_ss_nW" "leak_ff_nW" "total_ss_uW" "total_ff_uW"]
foreach kind [concat $kinds all] {
    if {$kind eq "all"} {
        set names [concat {*}[dict values $members]]
        set cell_area [tcl::mathop::+ {*}[dict values $kind_area]]
    } else {
        set names [dict get $members $kind]
        set cell_area [dict get $kind_area $kind]
    }
    lassign [power_sum $names func_slow] leak_slow total_slow
    lassign [power_sum $names func_fast] leak_fast total_fast
    set line [format "%-11s %6d %9.2f %12.2f %12.2f %12.2f %12.2f" $kind [llength $names] $cell_area \
        [expr {$leak_slow * 1e9}] [expr {$leak_fast * 1e9}] [expr {$total_slow * 1e6}] [expr {$total_fast * 1e6}]]
    puts $summary $line
    puts "census: $line"
}

# The whole design for scale, from the report's total row
proc design_power {scene} {
    with_output_to_variable text {
        report_power -scene $scene -digits 4
    }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $text -> leakage total]} {
        error "power report of $scene has no total row"
    }
    list $leakage $total
}

lassign [design_power func_slow] leak_slow total_slow
lassign [design_power func_fast] leak_fast total_fast
set line [format "%-11s %6s %9s %12.2f %12.2f %12.2f %12.2f" design - - \
    [expr {$leak_slow * 1e9}] [expr {$leak_fast * 1e9}] [expr {$total_slow * 1e6}] [expr {$total_fast * 1e6}]]
puts $summary $line
puts "census: $line"
close $summary

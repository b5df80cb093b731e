# ----------------------------------------------------------------------------
# common.tcl
# Libraries, constraints and checks shared by the stages
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_libraries {} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the constraints must find something. The queries are
# wrapped while the file is read, so a name that matches nothing stops the
# stage instead of leaving a warning in the log.
set ::flow_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_flow_sdc {file} {
    set ::flow_unmatched {}
    foreach query $::flow_queries {
        rename ::$query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::flow_unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $::flow_queries {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    if {$failed} {
        error "reading $file failed: $message"
    }
    if {[llength $::flow_unmatched]} {
        error "constraints match nothing: [join $::flow_unmatched {; }]"
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_endpoints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
            -no_clock -generated_clocks -loops
    }
    set lines [lsearch -all -inline -regexp [split $report "\n"] {\S}]
    if {[llength $lines]} {
        puts $report
        error "timing setup is incomplete ([llength $lines] lines above)"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ob} $boxes {
            lassign $ob a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list $x0 $y0 $x1 $y1]
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected to a supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc scan_excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

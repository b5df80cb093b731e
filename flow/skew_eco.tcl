# ----------------------------------------------------------------------------
# skew_eco.tcl
# Hold repair between core_clk and ctl_clk on the release layout
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(START_DB)

# SDC_DIR holds the mode files with the skew budget.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow fast}
}
propagate_all_clocks $::env(MODES)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Slack between the two clocks
# ----------------------------------------------------------------------------

# Worst slack and the endpoints below the margin, in each direction, in every
# scene of the modes that have both clocks.
proc report_domains {stage margin} {
    set lines {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set mode [lindex [split $scene _] 0]
        set_mode $mode
        if {[llength [get_clocks -quiet {core_clk ctl_clk}]] != 2} continue
        foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
            foreach side {max min} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 1e6]
                if {![llength $paths]} {
                    error "$stage: no path from $from to $to in $scene"
                }
                set worst 1e9
                set below 0
                foreach path $paths {
                    set slack [expr {[$path slack] * 1e12}]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < $margin} {
                        incr below
                    }
                }
                set line [format "%-12s %-5s %-8s to %-8s worst %7.1f ps, %4d of %4d endpoints below %s ps" \
                    $scene [dict get {max setup min hold} $side] $from $to $worst $below [llength $paths] $margin]
                puts "$stage: $line"
                lappend lines $line
            }
        }
    }
    set_mode [lindex $::env(MODES) 0]
    return $lines
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# As in the flow's own ECO round, the router's extraction is read, and the
# hold margin covers its measured difference from sign-off's.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage before
report_domains before $::env(ECO_HOLD_MARGIN)

if {[worst_slack_all max] < 0} {
    error "before: setup misses [format %.1f [worst_slack_all max]] ps, which hold cells cannot mend"
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

file delete -force $::env(STAGE_DIR)/drc.rpt
remove_fillers
set before [layout_snapshot]

global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[router_options repair_hold]
set_dont_use $::env(HOLD_CELLS)

# The repair may only add cells. A start cell that changed its master would
# break the frozen placement and logic.
set added {}
set cells [lindex $before 0]
foreach inst [changed_cells $before] {
    if {[dict exists $cells [$inst getName]]} {
        error "eco: start cell [$inst getName] was resized"
    }
    lappend added $inst
}

# Every start cell is locked while the new ones are legalized.
lock_cells_except $added
detailed_placement
unlock_cells

set touched [changed_nets $before]
puts "eco: [llength $added] cells added, [llength $touched] nets touched"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fillers
# ----------------------------------------------------------------------------

if {[llength $touched]} {
    detailed_route \
        -output_drc $::env(STAGE_DIR)/drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set markers  [count_route_markers $::env(STAGE_DIR)/drc.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Save, then time on extracted wires
# ----------------------------------------------------------------------------

check_macros
check_supplies
write_db  $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco [list router_violations $markers antenna_violations $antennas \
    added_cells [llength $added] touched_nets [llength $touched]]
report_domains eco $::env(ECO_HOLD_MARGIN)

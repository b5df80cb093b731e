# ----------------------------------------------------------------------------
# extraction_compare.tcl
# Endpoint slacks of the final layout on given parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

set ::clock_tree_built 1
set corner $::env(COMPARE_CORNER)
foreach mode $::env(MODES) {
    read_mode_sdc $mode [list $corner]
}
propagate_all_clocks $::env(MODES)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Either the router's own extraction, as the ECO reads it, or the SPEF that
# sign-off wrote for this corner.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(COMPARE_SPEF) eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    foreach mode $::env(MODES) {
        read_spef -corner ${mode}_$corner $::env(COMPARE_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

# Every endpoint whose slack is below COMPARE_WINDOW (ps) in each mode, one
# line each, for the side of the check that the corner decides.
set delay [dict get {hold min setup max} $::env(COMPARE_SIDE)]
set out [open $::env(COMPARE_OUT) w]
foreach mode $::env(MODES) {
    set_mode $mode
    set paths [find_timing_paths -path_delay $delay -sort_by_slack \
        -group_path_count $::env(COMPARE_PATHS) -endpoint_path_count 1 \
        -slack_max $::env(COMPARE_WINDOW)]
    foreach path $paths {
        set pin [get_full_name [$path pin]]
        puts $out [format "%s %s %.2f" $mode $pin [sta::time_sta_ui [$path slack]]]
    }
    puts "compare: $mode $::env(COMPARE_SIDE) [llength $paths] endpoints"
}
close $out

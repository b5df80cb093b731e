# ----------------------------------------------------------------------------
# fault_checks.tcl
# The flow's own checks, each run on a damaged copy
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $::env(PLACE_DB)
set block [ord::get_db_block]

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set register [lindex [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}] 0]

# Each case damages the design or its constraints and must stop the check.
set cases {
    "constraint that matches nothing" {
        set sdc $::env(STAGE_DIR)/unmatched.sdc
        set out [open $sdc w]
        puts $out {create_clock -name core_clk -period 1120 [get_ports core_clk]}
        puts $out {set_input_delay 100 -clock core_clk [get_ports req_dta*]}
        close $out
        read_flow_sdc $sdc
    }
    "unconstrained endpoint" {
        read_flow_sdc $::env(FLOW_SDC)
        unset_output_delay -clock core_clk [get_ports {grant_data[1]}]
        check_endpoints
    }
    "illegal macro" {
        set moved [lindex $macros 1]
        lassign [[lindex $macros 0] getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {$x + 1000}] $y
        $moved setPlacementStatus FIRM
        check_macros
    }
    "unconnected supply" {
        [$register findITerm VDD] disconnect
        check_supplies
    }
}

set missed 0
foreach {label body} $cases {
    if {[catch $body message]} {
        puts "fault check ($label) fails as it must: $message"
    } else {
        puts "fault check ($label) passed a damaged design"
        incr missed
    }
}
if {$missed} {
    error "$missed flow checks passed a damaged design"
}

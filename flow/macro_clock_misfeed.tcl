# ----------------------------------------------------------------------------
# macro_clock_misfeed.tcl
# Copy of the final layout with an SRAM gate misfed
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set sram_gates {}
foreach entry [sram_clock_drivers] {
    set driver [lindex $entry 3]
    if {[string match $::env(MACRO_CLOCK_GATE) [[$driver getMaster] getName]]} {
        lappend sram_gates [$driver getName]
    }
}
if {![llength $sram_gates]} {
    error "no SRAM clock gate in $::env(FINAL_DB)"
}
set sram_gates [lsort $sram_gates]

# The first register clock gate by name whose output clocks a flip-flop
set register_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates} {
        dict set register_gates [$inst getName] $inst
    }
}
set register_gate ""
foreach name [lsort [dict keys $register_gates]] {
    set inst   [dict get $register_gates $name]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[dict exists [register_clock_pins] [string map {\\ {}} [[$iterm getInst] getName]]]} {
            set register_gate $inst
            break
        }
    }
    if {$register_gate ne ""} break
}
if {$register_gate eq ""} {
    error "no register clock gate drives a flip-flop in $::env(FINAL_DB)"
}

# ----------------------------------------------------------------------------
# Misfeed
# ----------------------------------------------------------------------------

set gate     [$block findInst [lindex $sram_gates 0]]
set clock_in [$gate findITerm CLK]
set before   [[$clock_in getNet] getName]
set after    [$register_gate findITerm GCLK]

# The clock tree stage keeps the SRAM gates by dont_touch, so the flag is
# lifted for the move and set again.
$gate setDoNotTouch 0
$clock_in disconnect
$clock_in connect [$after getNet]
$gate setDoNotTouch 1
puts [format "misfeed: %s/CLK moved from %s to %s, the output of register clock gate %s" \
    [string map {\\ {}} [$gate getName]] $before [[$after getNet] getName] \
    [string map {\\ {}} [$register_gate getName]]]

write_db $::env(BAD_DB)

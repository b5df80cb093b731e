# ----------------------------------------------------------------------------
# pins.tcl
# Fabric pins north in abutment order, the rest west
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# Pins stand on tracks of their layer (offset 0.012, pitch 0.048 on M4 and M5)
# and stay this far from the die corners.
set track_offset 0.012
set track_pitch  0.048
set corner_space 4.32
set pin_length   0.384

proc spread_pins {pins layer edge length start span} {
    set slots [expr {int(floor($span / $::track_pitch))}]
    set step  [expr {$slots / max(1, [llength $pins] - 1)}]
    if {$step < 2} {
        error "[llength $pins] pins do not fit on $span um of the $edge edge"
    }
    set used  [expr {$step * ([llength $pins] - 1)}]
    set first [expr {round(($start + ($span - $used * $::track_pitch) / 2 - $::track_offset) / $::track_pitch)}]
    set index 0
    foreach pin $pins {
        set along [expr {$::track_offset + ($first + $index * $step) * $::track_pitch}]
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $along $::die_h] \
                -pin_size [list 0.024 $length] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 $along] \
                -pin_size [list $length 0.024] -force_to_die_boundary
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# West to east, low bits first, in the order of the abutting fabric-link block.
set north {}
for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend north "req_data\[[expr {16 * $lane + $bit}]\]"
    }
    lappend north "req_valid\[$lane\]"
}
lappend north req_ready
foreach bus {grant map} {
    lappend north ${bus}_start
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend north "${bus}_slot\[$bit\]"
    }
    for {set lane 0} {$lane < 16} {incr lane} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend north "${bus}_data\[[expr {8 * $lane + $bit}]\]"
        }
        lappend north "${bus}_valid\[[expr {2 * $lane}]\]" "${bus}_valid\[[expr {2 * $lane + 1}]\]"
    }
}

spread_pins $north $::env(PIN_LAYER_NORTH) north $pin_length $corner_space [expr {$die_w - 2 * $corner_space}]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# South to north: scan, test and BIST pins, resets and clocks, then the AXI
# channels in the order of the interface description.
set west {}
foreach bus {scan_in scan_out} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend west "${bus}\[$bit\]"
    }
}
lappend west test_mode scan_en mbist_mode mbist_start mbist_done mbist_fail
lappend west core_rst_n core_clk ctl_clk scan_clk ctl_rst_n
foreach {name width} {
    awaddr 12 awvalid 0 awready 0 wdata 32 wstrb 4 wvalid 0 wready 0 bresp 2 bvalid 0
    bready 0 araddr 12 arvalid 0 arready 0 rdata 32 rresp 2 rvalid 0 rready 0
} {
    if {$width == 0} {
        lappend west axi_$name
        continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend west "axi_${name}\[$bit\]"
    }
}

# Every port must be on one of the two lists.
set listed [concat $north $west]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        error "port [$bterm getName] has no place on the pin plan"
    }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "the pin plan names a port twice"
}

spread_pins $west $::env(PIN_LAYER_WEST) west $pin_length $corner_space [expr {$die_h - 2 * $corner_space}]

# ----------------------------------------------------------------------------
# drop.tcl
# Static drop estimate of both rails from the bumps
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(TYP_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_def $::env(DROP_DEF)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance. Both take the sign-off
# value of 0.01 kohm/um at minimum width.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_w  [expr {double([$die xMax]) / $dbu}]
set die_h  [expr {double([$die yMax]) / $dbu}]
set supply $::env(SUPPLY_VOLTAGE)
set margin $::env(POWER_MARGIN)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Logic power comes from vectorless propagation with the default activity at
# the inputs, the SRAMs from their per-macro figures at every-cycle access.
# Both are scaled by the margin. Before the clock tree is built, the whole
# clock load hangs on the two clock muxes, so the power of every cell that
# drives more than 500 pins is spread over the registers, among which the
# tree buffers will stand.
estimate_parasitics -placement
proc clock_root {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 500} {
            return 1
        }
    }
    return 0
}

set logic_mw  0.0
set sram_mw   0.0
set tree_w    0.0
set registers {}
set powers    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(MACRO_POWER_MW) $master]} {
        set power [expr {[dict get $::env(MACRO_POWER_MW) $master] * 1e-3 * $margin}]
        set sram_mw [expr {$sram_mw + $power * 1e3}]
        dict set powers $inst $power
        continue
    }
    set pin_power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
    set power [expr {[lindex $pin_power 3] * $margin}]
    set logic_mw [expr {$logic_mw + $power * 1e3}]
    if {[clock_root $inst]} {
        set tree_w [expr {$tree_w + $power}]
        set power 0.0
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers $inst
    }
    dict set powers $inst $power
}
set share [expr {$tree_w / [llength $registers]}]
foreach inst $registers {
    dict set powers $inst [expr {[dict get $powers $inst] + $share}]
}
dict for {inst power} $powers {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "drop: clock load of %.2f mW spread over %d registers" [expr {$tree_w * 1e3}] [llength $registers]]
puts [format "drop: logic %.2f mW, SRAMs %.2f mW, margin %.2f included" $logic_mw $sram_mw $margin]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# VDD bumps stand on a BUMP_PITCH grid from (BUMP_OFFSET, BUMP_OFFSET_Y), VSS bumps half a
# pitch further in both directions, every one inside the die. Each bump pad
# feeds the M9 straps of its net that lie under it, at points 4 um apart.
proc write_bumps {file start start_y width height voltage} {
    set pitch $::env(BUMP_PITCH)
    set reach [expr {($::env(BUMP_PAD) - $::env(MESH_WIDTH_M9)) / 2.0}]
    set out [open $file w]
    set count 0
    for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $start_y} {$y < $height} {set y [expr {$y + $pitch}]} {
            for {set strap -4} {$strap <= 4} {incr strap} {
                set along [expr {$x + $strap * $::env(MESH_PITCH)}]
                if {abs($along - $x) > $reach || $along < 0 || $along > $width} continue
                for {set point -6} {$point <= 6} {incr point 4} {
                    puts $out [format "%.3f,%.3f,%s,%s" $along [expr {$y + $point}] $::env(MESH_WIDTH_M9) $voltage]
                }
            }
            incr count
        }
    }
    close $out
    return $count
}

set half      [expr {$::env(BUMP_PITCH) / 2.0}]
set vdd_bumps [write_bumps $::env(STAGE_DIR)/vdd_bumps.txt $::env(BUMP_OFFSET) $::env(BUMP_OFFSET_Y) $die_w $die_h $supply]
set vss_bumps [write_bumps $::env(STAGE_DIR)/vss_bumps.txt [expr {$::env(BUMP_OFFSET) + $half}] [expr {$::env(BUMP_OFFSET_Y) + $half}] $die_w $die_h 0]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $::env(STAGE_DIR)/vdd_bumps.txt -voltage_file $::env(STAGE_DIR)/vdd_voltage.csv
analyze_power_grid -net VSS -vsrc $::env(STAGE_DIR)/vss_bumps.txt -voltage_file $::env(STAGE_DIR)/vss_voltage.csv
puts "drop: $vdd_bumps VDD bumps, $vss_bumps VSS bumps"

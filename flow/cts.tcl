# ----------------------------------------------------------------------------
# cts.tcl
# Port buffers, clock trees, scan chains, timing and hold repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACE_DB)

# The tree is built on the functional mode at the slow corner. The other
# scenes join once the tree stands.
read_mode_sdc func slow

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires like M2 (51 ohm/um). The trees are routed
# on M4 and above, so they are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. The clock gates in front of the gated macro
# clock pins, and the one ungated pin, are taken off the clock net here and
# hung on the register tree once it stands.
set sram_clock_gates [detach_macro_clock_gates]
set sram_clock_pins  [detach_macro_clock_pins]
puts "cts: [llength $sram_clock_gates] SRAM clock gates and [llength $sram_clock_pins] SRAM clock pins detached"

# The clock muxes are fixed kit cells that the constraints name.
set_dont_touch [get_cells -hierarchical *clock_mux*]

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    {*}[router_options clock_tree_synthesis]

# One level above the leaves, the SRAMs take their clock about a buffer ahead
# of the registers. That is hold margin on the write pins, which need 50 ps,
# paid for by setup slack into the SRAMs, which has over 50 ps to spare. A
# gate takes the place of the macro's buffer.
set sram_gates   [attach_macro_clock_gates $sram_clock_gates $::env(CTS_SRAM_LEVELS_UP)]
set sram_buffers [attach_macro_clock_pins $sram_clock_pins $::env(CTS_SRAM_BUFFER) $::env(CTS_SRAM_LEVELS_UP)]
puts "cts: [llength $sram_gates] SRAM clock gates placed, [llength $sram_buffers] SRAM leaf buffers added"

# The macro clock gates are sized for the macro clock pin.
foreach gate $sram_gates {
    set_dont_touch [$gate getName]
}

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------

# ctl_clk is core_clk divided outside the block, and the two trees meet on
# single-cycle paths. Its small tree is delayed at the root to the latency of
# the core tree.
set ::clock_tree_built 1
propagate_all_clocks func
estimate_parasitics -placement
set delay_buffers [balance_clock_latency ctl_clk $::env(CTL_CLOCK_MUX) core_clk $::env(CTS_DELAY_BUFFER)]
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# only known now, so every mode's constraints are read again.
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow fast}
}
propagate_all_clocks $::env(MODES)

# A restitched chain can start or end far from its port on the west edge,
# and those long nets are buffered before timing repair.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
report_stage tree
write_db $::env(STAGE_DIR)/tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Every scene is loaded, so the fast corner of func, shift and mbist is
# repaired at once.
# The platform bars the xp sizes for pin access, the delay cells among them.
# Hold repair may use the delay cells, which need a third of the buffers.
set cells_before [llength [[ord::get_db_block] getInsts]]
estimate_parasitics -placement
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[router_options repair_hold]
set_dont_use $::env(HOLD_CELLS)
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "cts: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks, reports and save
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_stage cts [list hold_buffers $hold_buffers sram_clock_gates [llength $sram_gates] sram_leaf_buffers [llength $sram_buffers] \
    ctl_delay_buffers $delay_buffers]

write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

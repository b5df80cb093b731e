# ----------------------------------------------------------------------------
# picture_routed.tcl
# Picture of the routed layout from the final DEF
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires and macros; the M5 to M9 supply mesh would cover the rest.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

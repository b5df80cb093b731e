# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture from a DEF
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros and outline without wires; the dense M8 and M9 mesh would hide the
# floorplan at this size.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(PICTURE_PNG)

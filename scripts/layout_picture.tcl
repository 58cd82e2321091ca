foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The M8 and M9 mesh covers the whole die, so it is left out to show the
# floorplan and routing beneath.
set hidden {}
foreach layer {M8 V8 M9 V9} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 640 {*}$hidden $::env(IMAGE_FILE)

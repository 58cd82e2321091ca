# Picture of a routed level for the README: openroad -no_init -exit, with
# QT_QPA_PLATFORM=offscreen, reading LEF_FILES and DEF_FILE into IMAGE_FILE.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 640 $::env(IMAGE_FILE)

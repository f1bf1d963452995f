# Layout pictures

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole block
set name $::env(PICTURE_NAME)
save_image -width $::env(PICTURE_WIDTH) $::env(STAGE_DIR)/$name.png

# Draw the southwest corner, where the clock enters
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1600 -area [list 0 0 [expr {600.0}] [expr {400.0}]] $::env(STAGE_DIR)/${name}_southwest.png
# Draw a window given as x0 y0 x1 y1 in microns and a name
if {[info exists ::env(PICTURE_ZOOM)] && $::env(PICTURE_ZOOM) ne ""} {
    lassign $::env(PICTURE_ZOOM) x0 y0 x1 y1 zoom_name
    save_image -width 1600 -area [list $x0 $y0 $x1 $y1] $::env(STAGE_DIR)/${name}_$zoom_name.png
}
puts "picture: $name written to $::env(STAGE_DIR)"

# Layout picture

source flow/settings.tcl
set stage [env_or PICTURE_STAGE final]
set image [file normalize [env_or PICTURE_FILE $results_dir/$stage.png]]

# Read the views and the stage's DEF
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $results_dir/$stage.def

# Draw the whole die, 800 pixels wide unless asked otherwise
set width_px [env_or PICTURE_WIDTH 800]
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / $width_px}] $image
puts "picture $image"

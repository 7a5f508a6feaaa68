# ==============================================================================
# picture.tcl
# Layout picture of the final database, about 800 pixels high
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 6_final

set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$die_height / 800.0}] $report_dir/6_final.layout.png
puts "6_final picture: $report_dir/6_final.layout.png, [format %.3f [expr {$die_height / 800.0}]] um a pixel"

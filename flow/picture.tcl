source [file dirname [info script]]/settings.tcl
set stage $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

gui::fit
save_image -resolution 0.25 $report_dir/$stage.png

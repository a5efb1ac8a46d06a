source flow/config.tcl
set_thread_count $threads

read_db $build_dir/3_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build_dir/reports

# Congestion estimate from a global route that is not saved
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
utl::teeFileBegin $reports/place_congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd

# Layout picture, rendered offscreen
set image_file $reports/place.png
gui::show "source flow/image.tcl" false

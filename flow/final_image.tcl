source flow/config.tcl
set_thread_count $backend_threads

read_cell_lefs
read_db $build_dir/6_final.odb
set image_file $build_dir/reports/final.png
gui::show "source flow/image.tcl" false

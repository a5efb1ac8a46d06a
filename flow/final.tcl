source flow/config.tcl
source flow/fillers.tcl
set_thread_count $backend_threads

set reports $build_dir/reports
file mkdir $reports

# Run with CORNER unset, this writes the final database, DEF, netlist and GDS.
# Run with CORNER=slow or CORNER=fast, it extracts that corner's SPEF and
# reports its timing. Each corner gets a session of its own, because with
# both loaded a view of one corner can pick up the other's delays.
if {![info exists ::env(CORNER)]} {
  read_cell_lefs
  read_db $build_dir/5_4_fill.odb
  set block [ord::get_db_block]

  # The tree builder sizes the port buffer and the first root delay buffer
  # in LVT. Their RVT twins have the same footprint and pins and add about
  # 12 ps at SS and 4 ps at FF to every sink, banks included, which keeps the
  # register insertion within 10 ps of release 1.1's (14 ps below it at SS
  # with both in LVT, run r25). No wire changes.
  foreach name {clock_port_buffer clock_root_delay0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 62 "No clock root buffer $name"
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL|R)$} $master {_ASAP7_75t_R} twin]} {
      utl::error FLW 63 "$name is a $master, which has no RVT twin"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      utl::error FLW 64 "$name could not take $twin"
    }
    puts "Clock root buffer $name: $master to $twin"
  }
  global_connect

  # Scan stitching moves scan_out[0] to the end of its chain and leaves the
  # port's old net, the low tie that synthesis gave every constant-zero pin,
  # under the port's name. In the Verilog netlist that name is the port, which
  # then has two drivers. A net that bears a port's name without the port is
  # renamed, and each port's net takes the port's name.
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      set name "[string map {\[ _ \] {}} [$net getName]]_internal"
      puts "Net [$net getName] holds no port of that name: renamed $name"
      $net rename $name
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] eq "NULL"} {
      $net rename [$bterm getName]
    }
  }
  write_db $build_dir/6_final.odb

  # The keep-out's routing obstructions stay in the database but not in the
  # DEF, which is streamed to GDS, where they would become metal
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $build_dir/6_final.def
  write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/6_final.v

  # GDS from the DEF, cells kept as instances of the kit's layouts. KLayout
  # finds the LEFs relative to the DEF's folder, so its technology file is
  # written there.
  set lef_files [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
  set stream [open $klayout_tech]
  set technology [read $stream]
  close $stream
  set lef_entries [join [lmap file $lef_files {string cat <lef-files> [file normalize $file] </lef-files>}] ""]
  if {![regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology]} {
    utl::error FLW 60 "No lef-files entry in $klayout_tech"
  }
  # The keep-out's placement blockage would otherwise reach the GDS as a
  # 24 um square on an unmapped layer, which the level above would see
  if {![regsub {<produce-placement-blockages>true</produce-placement-blockages>} $technology \
        {<produce-placement-blockages>false</produce-placement-blockages>} technology]} {
    utl::error FLW 61 "No placement blockage setting in $klayout_tech"
  }
  set stream [open $build_dir/klayout.lyt w]
  puts -nonewline $stream $technology
  close $stream

  set ::env(GDS_ALLOW_EMPTY) $sram_master
  exec klayout -zz -rd design_name=$design \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/gds.log 2>@1
} else {

  # One corner: extraction and timing
  set corner $::env(CORNER)
  if {$corner ni $corners} {
    utl::error FLW 61 "CORNER must be one of $corners"
  }
  suppress_message STA 1212
  read_single_corner_views $corner
  read_db $build_dir/6_final.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/6_final.$corner.spef
  read_spef $build_dir/6_final.$corner.spef

  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  report_to $reports/final_timing_$corner.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_clock_skew
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  report_to $reports/final_paths_$corner.rpt {
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
  }
}

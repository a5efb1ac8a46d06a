# Flow configuration shared by every stage

set design blt
set build_dir build/blt
set threads 8

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavours: LVT maps flops and clock buffers, logic maps onto LVT and
# SLVT, and repair may use all three
set vt_flavours {L SL R}
set synthesis_flavours {L SL}
array set vt_library_name {L LVT SL SLVT R RVT}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF) for the given flavours
proc cell_libraries {corner flavours} {
  global lib_dir vt_library_name
  set files {}
  foreach vt $flavours {
    set name $vt_library_name($vt)
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# Tile-memory bank
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# fractional drive strengths hurt routability.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Functional clock in ps
set clock_period 888.8

# Fanout bound for electrical repair, so that scan_en and the other wide nets
# get a buffer tree
set max_fanout 24

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Libraries and cell views of the slow corner
proc read_views {} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  read_lef $sram_lef
  foreach file [cell_libraries SS $::vt_flavours] {
    read_liberty $file
  }
  read_liberty $sram_lib
}

# The flow's constraints. Any warning while reading them, such as a name that
# matches nothing, stops the stage.
set constraint_files {constraints/blt.sdc constraints/blt_scan.sdc constraints/blt_flow.sdc}

proc read_constraints {} {
  global constraint_files
  utl::teeStringBegin
  foreach file $constraint_files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
  if {$warnings > 0} {
    utl::error FLW 1 "$warnings warnings while reading $constraint_files"
  }
}

# Layer resistance and capacitance for estimates. The platform gives M8 and M9
# no resistance, which stops the power grid analysis, so they get the values of
# the extraction rules.
proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every timing endpoint constrained
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 13 "check_setup found problems"
  }
}

# Runs a report into a file
proc report_to {file body} {
  utl::redirectFileBegin $file
  uplevel 1 $body
  utl::redirectFileEnd
}

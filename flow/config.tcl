# Flow configuration shared by every stage

set design blt
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/blt"}]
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

# Once the flops are scan flops, repair may size them within SDFH, because a
# weak SDFHx1 output into a wide fanout was the start of the worst paths
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}

# Functional clock in ps, which the flow closes at. The SDC reads the same
# variable; the Makefile sets it to 800 ps, the 1.25 GHz grade, and the one
# layout is judged at 888.8 ps as well.
if {[info exists ::env(BLT_PERIOD_PS)] && $::env(BLT_PERIOD_PS) ne ""} {
  set clock_period $::env(BLT_PERIOD_PS)
} else {
  set clock_period 888.8
}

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

# Runs a report into a file. A report that fails is noted in the log and
# in the file, and the stage goes on, so that its database is still written.
proc report_to {file body} {
  utl::redirectFileBegin $file
  set failed [catch {uplevel 1 $body} message]
  if {$failed} {
    puts "REPORT FAILED: $message"
  }
  utl::redirectFileEnd
  if {$failed} {
    utl::warn FLW 14 "Report into $file failed: $message"
  }
}

# ---------------------------------------------------------------------------
# Back end, clock tree to final views
# ---------------------------------------------------------------------------

# OpenROAD threads from the clock tree on, and for detailed routing, which
# takes most of the back end's time
set backend_threads 4
set route_threads 8

# Timing corners: SS for setup, FF for hold, the bank's typical view in both
set corners {slow fast}
array set corner_liberty {slow SS fast FF}

proc read_cell_lefs {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  read_lef $sram_lef
}

# Both corners in one session, for the tree and for repair
proc read_corner_views {} {
  global sram_lib corners corner_liberty vt_flavours
  read_cell_lefs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_libraries $corner_liberty($corner) $vt_flavours] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $sram_lib
  }
}

# One corner alone, for extraction and the final reports
proc read_single_corner_views {corner} {
  global sram_lib corner_liberty vt_flavours
  read_cell_lefs
  foreach file [cell_libraries $corner_liberty($corner) $vt_flavours] {
    read_liberty $file
  }
  read_liberty $sram_lib
}

# Clock gates: each copy of a gate clocks at most this many registers, within
# a box of this half-perimeter in um, so that the gate drives them without a
# buffer
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_sinks 16
set clock_gate_span 20.0

# Clock tree. The platform estimates clock wires at 51 ohm/um, while the tree
# is routed on M4 to M7, so the estimate uses M5 (19 ohm/um).
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}

# A register that the tree builder leaves on an upper tree net gets a leaf
# buffer of its own (flow/cts.tcl)
set clock_leaf_buffer BUFx4_ASAP7_75t_L

# Bank clock branches. Each bank's clock pin must be at least 45 ps ahead of
# the register mean at FF, because the bank's typical view applies its 50 ps
# input hold at every corner. The branches aim 13 ps beyond that, since the
# tree's mean and the branches move by up to 7 ps once repair, legalization
# and extraction are done (runs r10 and r16), and the tap choice is coarse.
# The far banks lie about 250 um from the clock port, so their branches need
# repeaters, spaced for the root buffer driving M5, and the register tree gets
# a common delay at its root until even those branches come early enough.
# Each branch ends in the bank's clock gate, sized for the macro's 25 fF
# clock pin, and the first estimate of a branch allows 20 ps for the tap
# buffer and the gate.
#
# Every ps of lead beyond what a bank needs is taken from the paths into its
# pins (A1 and the writes), so the tap buffer's strength then trims each
# branch toward 9 ps beyond the 45. The taps stay where the coarse choice put
# them, because the taps load the register tree and moving them moves its
# insertion delay, which the GPU core is balanced to. The stage fails when a
# bank is under 50 ps before routing.
# Register mean insertion of release 1.1 (run r16, extracted) in ps, which
# the GPU core's tree is balanced to
set release_insertion {slow 358.7 fast 225.0}
set release_insertion_tolerance 10.0

set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_branch_fixed 20.0
set sram_branch_spacing 90.0
set sram_clock_target 58.0
set sram_trim_target 54.0
set sram_clock_minimum 45.0
set sram_clock_floor 50.0
set sram_trim_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}

# Clock buffers are kept out of timing repair. At 800 ps, repair after the
# tree swapped the root delay chain, the port buffer and five tree buffers to
# SLVT (run r18), which took 32 ps of insertion at SS from the figure that
# the GPU core's tree is balanced to. Gates stay free, since repair must
# buffer the nets into their enables.
proc hold_clock_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        incr count
        break
      }
    }
  }
  puts "Clock buffers held out of repair: $count"
}

# The flag must go again after repair, because global_connect skips a cell
# marked do-not-touch and leaves its supply pins open (run r19)
proc release_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
}

# Timing repair after the tree, in ps. Setup repair works on the worst
# endpoint and stops, since most failing endpoints share their logic.
set hold_margin 5.0
set setup_margin 0.0
set setup_repair_tns 0

# Global route: ASAP7's M2 and M3 carry the cell pins and rails, so they are
# derated harder than the layers above
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Fill after routing. Decap cells carry M1 shapes that can break spacing to
# the routed wires, so only the plain fillers are used.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Final views
set extraction_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_flavours {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]

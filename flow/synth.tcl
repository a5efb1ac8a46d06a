yosys -import
source flow/config.tcl

set rtl_files {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] eq "blt_clock_gate.sv"} {
    set file flow/blt_clock_gate.sv
  }
  lappend rtl_files $file
}

# Cells and the SRAM as black boxes
set slow_libraries [cell_libraries SS $synthesis_flavours]
foreach file [concat $slow_libraries [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat, without the stock adder cells. These are the steps
# of synth with its state machine recoding left out and -keepdc on every
# optimization, so that each RTL register keeps its encoding and its own flop.
# Otherwise registers without a reset that hold equal values are merged, and
# the netlist's registers no longer pair with the RTL's for the sign-off proof.
hierarchy -check -top $design
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete {t:$print}

# Register cells take the name of the register they drive
yosys rename -wire
opt -purge -keepdc

# Flops: LVT DFFHQN only, so that every flop has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt -keepdc
setundef -zero

# Logic mapped for delay at the functional period. A delay map costs about 10%
# more cells than the area-recovering one, and gains about 60 ps. ABC sees each
# output loaded with four cell inputs of about 1 fF.
set constraints_file $build_dir/abc.constr
set stream [open $constraints_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream

set liberty_args {}
foreach file $slow_libraries {
  lappend liberty_args -liberty $file
}
abc -script flow/abc.script -D $clock_period -constr $constraints_file {*}$liberty_args {*}$dont_use_args

# Kept register outputs
# dfflibmap gives each register's Q an inverter after QN. Where the RTL keeps
# that wire (the arbiter's bank select copies), abc must drive it even when all
# its loads have moved onto QN, and 40 such inverters drove nothing. We drop
# the keep after abc, so the clean-up removes them. Dropped before abc, it
# changes abc's input and with it the whole mapping.
splitnets
setattr -unset keep w:*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $build_dir/synth_check.rpt check -mapped
tee -o $build_dir/synth_stat.rpt stat {*}$liberty_args -liberty $sram_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

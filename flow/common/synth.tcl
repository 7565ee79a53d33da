# Synthesis with yosys: run as yosys -c flow/common/synth.tcl with LEVEL set
yosys -import
source flow/common/setup.tcl

set netlist $build_dir/1_synth.v
set slow_libs [liberty_files SS]
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $top -y $rtl_search --libext .sv --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# A black box arrives with its RTL's localparams as parameters, which the
# instance of a hardened block must not carry
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Generic synthesis. Carry chains become Kogge-Stone prefix trees, and no
# adder is mapped to the kit's full-adder cells, whose ripple chains are slow.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg {t:*DFF*}

# Flops: LVT only, mapped to DFFHQN so that scan replacement finds a twin
set seq_lib [lindex [liberty_files SS] [lsearch -glob [liberty_files SS] *SEQ_LVT*]]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $base_buffer"
puts $handle "set_load 4.0"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

# Netlist clean-up for the physical tools
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $base_buffer A Y
check -assert -mapped

tee -o $report_dir/1_synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist

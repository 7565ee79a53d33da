# Netlists of a functional ECO as yosys JSON, for eco/cones.py: the generic
# gates of the top from the 1.0 RTL (OLD_ROOT) and from the patched copy
# (NEW_ROOT), and the patched copy's mapped netlist (NETLIST). The generic
# netlists take the synthesis script's steps up to technology mapping, so
# that their registers carry the mapped netlist's names.
yosys -import
source flow/common/setup.tcl

proc read_cells {} {
  global macro_libs
  foreach lib [concat [liberty_files SS] $macro_libs] {
    read_liberty -lib -overwrite $lib
  }
}

foreach {root json} [list $::env(OLD_ROOT) $::env(OLD_GENERIC) $::env(NEW_ROOT) $::env(NEW_GENERIC)] {
  design -reset
  read_cells
  read_slang --top $top -y $root/rtl --libext .sv --ignore-assertions --blackboxed-module dm_tile \
    $root/rtl/dm_pkg.sv $root/rtl/dm_top.sv
  hierarchy -check -top $top
  synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
  opt_clean -purge
  splitnets
  yosys rename -wire -suffix _reg {t:*DFF*}
  write_json $json
}

design -reset
read_cells
read_verilog $::env(NETLIST)
write_json $::env(NEW_MAPPED)

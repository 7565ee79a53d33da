# Kit views for an openroad session, at the slow corner unless CORNER says otherwise
source flow/common/setup.tcl

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
# Each pin snaps half its length inward, which is expected
suppress_message PPL 70

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat [liberty_files $corner] $macro_libs $block_libs] {
  read_liberty $lib
}

# A constraint that matches nothing is an error, not a warning
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
  if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
    error "STA-$id $message"
  }
  sta::sta_warn_only $id $message
}

proc set_layers {} {
  global platform_dir min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
}

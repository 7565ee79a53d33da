# Every DFFHQN flop becomes its SDFH twin, with SE on scan_en. The
# asynchronous-clear flops of the reset synchronizers have no twin and stay.
# SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> flop flavor]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$flavor]
  set name [$inst getName]
  $inst rename ${name}_replaced
  set scan_flop [odb::dbInst_create $block $twin $name]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}
puts "scan replacement: $replaced flops"

# Any other flop left is a reset synchronizer stage
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
    error "scan replacement: [$inst getName] ($master_name) has no scan twin"
  }
}

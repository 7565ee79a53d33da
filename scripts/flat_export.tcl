# Netlist and estimated parasitics of a level at a stage before routing,
# for the flat checks (openroad, LEVEL=dm_tile or dm_top, STAGE=3_place or
# another stage of the flow)
source scripts/flat_kit.tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database [require_file build/$level/$stage.odb "$level database"]
puts "NOTE $level: $database of [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}]"
read_db $database
foreach lib [kit_liberty SS] {
  read_liberty $lib
}

# Verilog has one name space for nets and instances, and SPEF reads a node
# "name:pin" as an instance pin first. A net named like an instance is
# renamed here, in this session only, and counted.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "NOTE $level: $renamed nets shared their name with an instance and were renamed for this export"

source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $checks_dir/$level.$stage.spef

# Taps and fillers have no signal pin and no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $checks_dir/$level.$stage.v
puts "wrote $checks_dir/$level.$stage.v and $checks_dir/$level.$stage.spef"

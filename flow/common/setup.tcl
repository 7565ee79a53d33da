# Kit files and the level's settings, shared by the yosys and openroad sessions

set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  set build_dir $build_dir/$::env(VARIANT)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Corner of the openroad sessions: SS, except for the views at TT and FF.
# CORNERS loads several at once for the repair stages.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

# Vt flavors: the first gives the flops, ties and clock buffers
set vt_flavors {L SL}
set vt_names {L LVT SL SLVT}

proc liberty_files {corner} {
  global lib_dir vt_flavors vt_names
  set files {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_names $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Cells that are never used. DFFHQx4 has no scan twin, and the
# fractional-drive cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*}

# Synthesis leaves scan flops to the flow and clock gates to the RTL
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# Scan replacement
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Fillers of every flavor, so that each gap takes the implant of its
# neighbours. No decap cells: added after routing they can break spacing to
# the wires.
set fill_cells {}
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set base_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# The top's frame around the 2 x 4 tile array: die margin, side columns,
# channels and die aspect. The tile's outline is sized against it.
set array_frame {
  margin 0.54 side_column 38.772 central_channel 11.88 column_channel 4.32 aspect 1.6
}

# Level settings, then overrides from the command line (make SET="name=value ...")
set macro_lefs {}
set macro_libs {}
set block_lefs {}
set block_libs {}
set macro_halo 1.08
set macro_grids {}

# Clock tree and routing. The tree's wires are estimated on the clock wire
# layer and routed from the lowest clock layer up. Repair keeps these
# margins (ps) at every loaded corner, with the case analysis on the free
# ports lifted. Detailed routing starts only when setup at global route is
# no worse than the start slack (ps).
set clock_wire_layer M5
set min_clock_layer M4
set setup_margin 5
set hold_margin 10
set hold_cells {}
set repair_free_ports {scan_en}
set route_adjustment 0.25
set route_start_slack 20

# Power recovery in the ECO stage: the share of paths with positive slack
# that may be sized down (percent), and the setup slack they keep (ps)
set recover_power_percent 0
set recover_margin 20

source flow/$level/setup.tcl

if {[info exists ::env(SET)]} {
  foreach assignment $::env(SET) {
    lassign [split $assignment =] name value
    if {![info exists ::$name]} {
      error "SET names an unknown setting: $name"
    }
    # A list is given with commas, since SET splits at spaces
    set ::$name [join [split $value ,]]
    puts "setting $name = [set ::$name]"
  }
}

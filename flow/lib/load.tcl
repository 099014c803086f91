# Read the design

set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Kit corners: flow name, Liberty tag
set kit_corners {slow SS typ TT fast FF}

# Vt flavours: Liberty tag, LEF tag
set kit_flavours {RVT R LVT L SLVT SL}

source $flow_root/flow/$level/setup.tcl

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    puts "flow: hook $name"
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc kit_liberty {tag corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach {group date suffix} {
    AO     211120 .lib.gz
    INVBUF 220122 .lib.gz
    OA     211120 .lib.gz
    SEQ    220123 .lib
    SIMPLE 211120 .lib.gz
  } {
    lappend files $dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}$suffix
  }
  return $files
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach {tag lef_tag} $::kit_flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef
  }
  foreach name $::kit_macros {
    read_lef $::platform_dir/lef/$name.lef
  }
  dict for {name views} $::block_macros {
    read_lef [dict get $views lef]
  }
}

# Read Liberty for the named corners
proc read_liberties {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get $::kit_corners $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {vt lef_tag} $::kit_flavours {
      foreach lib [kit_liberty $vt $tag] {
        read_liberty {*}$option $lib
      }
    }

    # The kit SRAMs have one typical view, which serves every corner
    foreach name $::kit_macros {
      read_liberty {*}$option $::platform_dir/lib/NLDM/$name.lib
    }
    dict for {name views} $::block_macros {
      read_liberty {*}$option [dict get $views $corner]
    }
  }
  set_dont_use $::dont_use_cells
}

proc read_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
}

# Read the functional constraints, and aim repair at the raised clock unless told to sign off
proc read_constraints {tree_built {aim repair}} {
  set ::clock_tree_built $tree_built
  source $::env(FLOW_SDC)
  if {$aim eq "repair" && [info exists ::repair_uncertainty]} {
    set_clock_uncertainty -setup $::repair_uncertainty [get_clocks $::clock_name]
  }

  # Time the scan enable for hold only, so that shift paths get hold repair, unless the level's
  # own scan constraints give it a setup budget
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
    if {![info exists ::scan_sdc]} {
      set_false_path -setup -from [get_ports scan_en]
    }
  }

  # Read the level's own scan constraints, which give the enable a hold reference
  if {[info exists ::scan_sdc]} {
    source $::flow_root/$::scan_sdc
  }

  source $::platform_dir/setRC.tcl
  flow_hook constraints
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Find the one macro whose path holds this instance name
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.|/)$name\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc save_stage {name} {
  puts "flow: writing $name.odb"
  write_db $::build_dir/$name.odb
}

# Keep the buffer on every port net, which setup repair would otherwise remove where it finds the
# path shorter without it
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1} continue
    set inst [[lindex $pins 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "flow: $kept port buffers kept"
}

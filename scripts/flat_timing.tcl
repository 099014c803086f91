# Timing and clock skew on the final netlists

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set top $::env(OWN_TOP)
set mode $::env(OWN_MODE)
set judged $::env(OWN_JUDGE)
set skew_limit $::env(OWN_SKEW_LIMIT)
set report $::env(OWN_REPORT)
set block [expr {[info exists ::env(OWN_BLOCK)] ? $::env(OWN_BLOCK) : ""}]
set block_skew_limit [expr {[info exists ::env(OWN_BLOCK_SKEW_LIMIT)] ? $::env(OWN_BLOCK_SKEW_LIMIT) : ""}]
set corners {slow fast}

set passed 0
set failed 0
set lines {}

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    set verdict PASS
  } else {
    incr ::failed
    set verdict FAIL
  }
  lappend ::lines "$verdict $name: $detail"
  puts "flat: $verdict $name: $detail"
}

# Write the report of a check that cannot run, and fail
proc give_up {message} {
  file mkdir [file dirname $::report]
  set file [open $::report w]
  puts $file "Timing and clock skew of $::top on the final netlists, mode $::mode\n\nresult FAIL, $message"
  close $file
  puts "flat: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

# Check the inputs before the long reads
set top_spef $::env(OWN_TOP_SPEF)
set block_spef [expr {[info exists ::env(OWN_BLOCK_SPEF)] ? $::env(OWN_BLOCK_SPEF) : "none"}]
foreach path [concat $::env(OWN_NETLISTS) [list $::env(OWN_SDC) $top_spef $block_spef]] {
  if {$path ne "none"} {
    need_file $path
  }
}

# Read the cells and SRAMs of both levels, but never the block abstract, so that the block's
# own netlist is linked in its place
set kit_macros [lsort -unique $::env(OWN_MACROS)]
set block_macros {}
read_lefs
read_liberties $corners

# Link the netlists, blocks first
foreach netlist $::env(OWN_NETLISTS) {
  puts "flat: reading $netlist"
  read_verilog $netlist
}
link_design $top -hier

# Find the block instances by their module, which linking may have renamed per instance
set instances {}
if {$block ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [regexp "^${block}(_.+)?\$" [get_property $cell ref_name]]} {
      lappend instances [get_full_name $cell]
    }
  }
  set instances [lsort $instances]
  puts "flat: $block instances: $instances"
  if {[llength $instances] != $::env(OWN_BLOCK_COUNT)} {
    give_up "expected $::env(OWN_BLOCK_COUNT) instances of $block, found [llength $instances]"
  }
}

# Read the parasitics at each corner, each block's under its instance path. A case run may give none.
proc read_parasitics {} {
  foreach corner $::corners {
    if {$::top_spef ne "none"} {
      read_spef -corner $corner $::top_spef
    }
    if {$::block_spef ne "none"} {
      foreach instance $::instances {
        read_spef -corner $corner -path $instance $::block_spef
      }
    }
  }
}
if {$top_spef eq "none" || ([llength $instances] && $block_spef eq "none")} {
  lappend lines "note: no parasitics were read for some levels, so these are no sign-off figures"
}

# Read the parasitics before the constraints, so that the port budgets' reference pin is chosen
# on extracted wires, and again after them, because the port loads that the constraints set are
# timed wrongly until the parasitics are read again
set ::clock_tree_built 1
read_parasitics

# Take each register's rising clock arrival midway between early and late, which is the
# arrival without the derates
proc arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach {match clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict lappend found $clock [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
  return $found
}

# Take the port budgets' reference from the top's own registers
# The top's own analysis reads the lanes as abstracts, so its constraints place the budgets at
# the top register nearest the mean arrival of the top's registers. Read flat, the same call
# would average over the lanes' registers too, so the constraints are read with this procedure
# in its place. It keeps the rule: the register whose rising clock arrival lies nearest the mean
# at every corner.
proc level_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $::kit_macros || [string match "ICG*" $cell]} continue
    set inside 0
    foreach instance $::instances {
      if {[string match "$instance/*" [get_full_name $pin]]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend pins $pin
    }
  }
  set offsets {}
  foreach corner $::corners {
    set entries [dict get [arrivals $pins $corner] $clock]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    foreach entry $entries {
      lassign $entry name time
      set offset [expr {abs($time - $mean)}]
      if {![dict exists $offsets $name] || [dict get $offsets $name] < $offset} {
        dict set offsets $name $offset
      }
    }
  }
  set chosen [lindex [lsort -real -stride 2 -index 1 [lsort -stride 2 -index 0 $offsets]] 0]
  puts [format "flat: %s budgets referenced to %s, %.1f ps from the mean of %d registers" \
    $clock $chosen [dict get $offsets $chosen] [llength $pins]]
  lappend ::lines "reference $clock: $chosen, [llength $pins] registers outside the blocks"
  list -clock $clock -reference_pin [get_pins $chosen]
}

# Read the constraints with the level's own reference
set file [open $::env(OWN_SDC)]
set sdc_text [read $file]
close $file
set replaced [regsub -all {\[at_mean_arrival (\S+)\]} $sdc_text {[level_reference \1]} sdc_text]
set sdc_file $::env(FLOW_BUILD_DIR)/flat_[file tail $::env(OWN_SDC)]
set file [open $sdc_file w]
puts -nonewline $file $sdc_text
close $file
puts "flat: reading $::env(OWN_SDC) ($mode), $replaced budget references taken from the level's own registers"
source $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# Setup and hold at each corner
if {"slack" in $judged} {
  foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    result "setup/$mode/$corner" [expr {$setup >= 0}] [format "WNS %.1f ps, TNS %.0f ps" \
      $setup [total_negative_slack -max -scene $corner]]
    result "hold/$mode/$corner" [expr {$hold >= 0}] [format "WNS %.1f ps, TNS %.0f ps" \
      $hold [total_negative_slack -min -scene $corner]]
  }
}

# Collect the register clock pins, and the SRAM clock pins apart
set registers {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $kit_macros} {
    lappend srams $pin
  } elseif {![string match "ICG*" $cell]} {
    lappend registers $pin
  }
}
puts "flat: [llength $registers] register and [llength $srams] SRAM clock pins"

proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $low $mean $high
}

# Group the pins by level, and measure insertion delay and skew by clock and corner. The
# SRAMs' arrivals are listed for hold at their pins, and take no part in the skew.
foreach corner $corners {
  if {[llength $srams]} {
    dict for {clock entries} [arrivals $srams $corner] {
      lassign [spread $entries] low mean high
      lappend lines [format "insertion %s/%s/%s SRAMs: %d clock pins, %.1f to %.1f ps, mean %.1f ps" \
        $mode $corner $clock [llength $entries] $low $high $mean]
    }
  }
  dict for {clock entries} [arrivals $registers $corner] {
    set groups [dict create $top {}]
    foreach entry $entries {
      set group $top
      foreach instance $instances {
        if {[string match "$instance/*" [lindex $entry 0]]} {
          set group $instance
          break
        }
      }
      dict lappend groups $group $entry
    }
    dict for {group members} $groups {
      if {![llength $members]} continue
      lassign [spread $members] low mean high
      lappend lines [format "insertion %s/%s/%s %s: %d registers, %.1f to %.1f ps, mean %.1f ps" \
        $mode $corner $clock $group [llength $members] $low $high $mean]

      # Judge the skew inside each block instance on its own limit
      if {$block_skew_limit ne "" && $group ne $top} {
        set early [lindex [lsort -real -index 1 $members] 0 0]
        set late [lindex [lsort -real -index 1 $members] end 0]
        result "skew/$mode/$corner/$clock/$group" [expr {$high - $low <= $block_skew_limit}] \
          [format "%.1f ps (at most %.1f) over %d registers, earliest %s, latest %s" \
            [expr {$high - $low}] $block_skew_limit [llength $members] $early $late]
      }
    }
    lassign [spread $entries] low mean high
    set early [lindex [lsort -real -index 1 $entries] 0 0]
    set late [lindex [lsort -real -index 1 $entries] end 0]
    result "skew/$mode/$corner/$clock" [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps (at most %.1f) over %d registers, earliest %s, latest %s" \
        [expr {$high - $low}] $skew_limit [llength $entries] $early $late]
  }
}

# Write the summary and the worst paths
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Timing and clock skew of $top on the final netlists, mode $mode\n"
foreach line $lines {
  puts $file $line
}
puts $file "\n$passed passed, $failed failed"
close $file
set paths [file rootname $report].paths
file delete $paths
if {"slack" in $judged} {
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -digits 1 >> $paths
    report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1 >> $paths
  }
}

puts "flat: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]

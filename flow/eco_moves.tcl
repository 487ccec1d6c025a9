# Moves of the ECO stage on the routed database (flow/eco.tcl)
#
# Both work on the extracted parasitics and change as few nets as they can, since every changed
# net is routed again among the fixed wires of the rest.

# the buffer masters by drive strength, and the next stronger one of each
set ::eco_buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc eco_stronger_buffer {master} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  set index [lsearch -exact $::eco_buffer_steps $base]
  if {$index < 0 || $index + 2 >= [llength $::eco_buffer_steps]} {
    return ""
  }
  # two steps up, about twice the drive
  return [lindex $::eco_buffer_steps [expr {$index + 2}]]_ASAP7_75t_$flavor
}

# Slew and capacitance misses on the extraction: the buffer that drives each violating net is
# swapped for one of about twice its drive, round by round, until no violation is left or a
# round finds no buffer to swap. A net keeps its wires; only the driver's footprint changes.
# Drivers that are not buffers are listed and left alone. Returns the swapped instances.
proc eco_upsize_slew_drivers {rounds report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set stream [open $report_file]
    set text [read $stream]
    close $stream
    set drivers [dict create]
    set other [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst_name [get_full_name [$driver instance]]
        set inst [$block findInst $inst_name]
        set master [[$inst getMaster] getName]
        if {[eco_stronger_buffer $master] ne ""} {
          dict set drivers $inst_name $inst
        } else {
          dict set other $inst_name $master
        }
      }
    }
    puts "eco slew round $round: [dict size $drivers] buffers to upsize, [dict size $other] other drivers left alone: [dict keys $other]"
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {inst_name inst} $drivers {
      set master [[$inst getMaster] getName]
      set stronger [$db findMaster [eco_stronger_buffer $master]]
      if {$stronger eq "NULL"} {
        continue
      }
      $inst swapMaster $stronger
      puts "eco slew: $inst_name $master -> [$stronger getName]"
      lappend swapped $inst
    }
  }
  return $swapped
}

# Buffer chains on failing setup paths. The repairs before routing left strings of buffers in
# series on the worst paths, each driving side loads, with the critical load at the far end
# (final-10's worst path: six buffers, 106 ps, between two gates 32 um apart). For each failing
# path, worst first, and each run of buffers on it, the path's load after the run is moved to
# the output of the first buffer of the run whose output it lies within max_distance of (um),
# where that skips at least min_skipped ps of the path; each net takes at most max_added such
# loads. Buffers whose outputs are left without loads are removed. Inverters and delay cells are
# never skipped. Returns the nets that changed, which are routed again.
proc eco_chain_bypass {paths max_distance min_skipped max_added} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
              -slack_max 0 -corner slow]
  set added [dict create]
  set moved [dict create]
  set changed_nets [dict create]
  set chains 0
  foreach path_end $ends {
    # the path as a list of cell stages: instance, output arrival, output pin and the next input
    set stages {}
    set points [get_property $path_end points]
    for {set i 0} {$i < [llength $points]} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set next ""
      if {$i + 1 < [llength $points]} {
        set next [get_property [lindex $points [expr {$i + 1}]] pin]
      }
      set inst [$pin instance]
      lappend stages [list [sta::sta_to_db_inst $inst] [get_property [lindex $points $i] arrival] $next \
                        [get_property $inst ref_name]]
    }
    set n [llength $stages]
    set i 0
    while {$i < $n} {
      set j $i
      while {$j < $n && [regexp {^BUFx} [lindex [lindex $stages $j] 3]]} {
        incr j
      }
      # stages i .. j-1 are buffers
      if {$j - $i >= 2} {
        set last [lindex $stages [expr {$j - 1}]]
        set sink [lindex $last 2]
        if {$sink ne "" && ![$sink is_top_level_port] && ![sta::is_clock $sink]} {
          set sink_name [get_full_name $sink]
          if {![dict exists $moved $sink_name]} {
            set sink_iterm [[sta::sta_to_db_inst [$sink instance]] findITerm [get_property $sink lib_pin_name]]
            set sink_box [$sink_iterm getBBox]
            set sx [expr {([$sink_box xMin] + [$sink_box xMax]) / 2.0 / $dbu}]
            set sy [expr {([$sink_box yMin] + [$sink_box yMax]) / 2.0 / $dbu}]
            for {set k $i} {$k < $j - 1} {incr k} {
              set stage [lindex $stages $k]
              set skipped [expr {[lindex $last 1] - [lindex $stage 1]}]
              if {$skipped < $min_skipped} {
                break
              }
              set buffer [lindex $stage 0]
              set net "NULL"
              foreach it [$buffer getITerms] {
                if {[$it isOutputSignal]} {
                  set net [$it getNet]
                }
              }
              if {$net eq "NULL"} {
                continue
              }
              if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_added} {
                continue
              }
              lassign [$buffer getLocation] bx by
              set distance [expr {abs($bx / double($dbu) - $sx) + abs($by / double($dbu) - $sy)}]
              if {$distance > $max_distance} {
                continue
              }
              set old [$sink_iterm getNet]
              $sink_iterm disconnect
              $sink_iterm connect $net
              dict incr added [$net getName]
              dict set moved $sink_name 1
              dict set changed_nets [$net getName] $net
              dict set changed_nets [$old getName] $old
              incr chains
              puts [format "eco bypass: %s from %s to %s (output of %s), %.1f ps of %d buffers skipped, %.1f um, slack %.1f ps" \
                      $sink_name [$old getName] [$net getName] [$buffer getName] $skipped [expr {$j - 1 - $k}] \
                      $distance [get_property $path_end slack]]
              break
            }
          }
        }
      }
      set i [expr {$j + 1}]
    }
  }
  # buffers left without loads, and the nets that they leave
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach net_name [dict keys $changed_nets] {
      set net [dict get $changed_nets $net_name]
      set loads 0
      set driver ""
      foreach it [$net getITerms] {
        if {[$it isInputSignal]} {
          incr loads
        } elseif {[$it isOutputSignal]} {
          set driver [$it getInst]
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
        continue
      }
      if {![regexp {^BUFx} [[$driver getMaster] getName]]} {
        continue
      }
      foreach it [$driver getITerms] {
        if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
          set input [$it getNet]
          dict set changed_nets [$input getName] $input
        }
      }
      puts "eco bypass: [$driver getName] removed, its output [$net getName] has no load left"
      odb::dbInst_destroy $driver
      dict unset changed_nets $net_name
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  puts "eco bypass: [llength $ends] failing paths read, $chains loads moved, $removed buffers removed, [dict size $changed_nets] nets changed"
  return [dict values $changed_nets]
}

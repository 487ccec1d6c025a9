set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::clock_tree_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc clock_tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 191 "no cell $name for the core clock tree"
  }
  return $master
}

# A point where a cell of the given master fits: inside the core and off the macros, whose halo
# the placer keeps free as well. The legalization after the tree moves it onto a site.
proc clock_tree_spot {master x y} {
  lassign $::clock_tree_core core_left core_bottom core_right core_top
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max(int($x) - $width / 2, $core_left), $core_right - $width)}]
  set y [expr {min(max(int($y) - $height / 2, $core_bottom), $core_top - $height)}]
  foreach box $::clock_tree_macros {
    lassign $box left bottom right top
    if {$x + $width > $left && $x < $right && $y + $height > $bottom && $y < $top} {
      if {$x + $width / 2 - $left < $right - $x - $width / 2} {
        set x [expr {$left - $width}]
      } else {
        set x $right
      }
    }
  }
  return [list $x $y]
}

# Each net is named after the cell that drives it, with the suffix _net: Verilog keeps one name
# space for the nets and the instances of a module, and a net named as its driver made the written
# netlist unreadable to Yosys and Verilator (final-6, runs/seventh_pass.rst).
proc clock_tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  lappend ::clock_tree_nets $net
  return $net
}

proc clock_tree_place {inst x y} {
  lassign [clock_tree_spot [$inst getMaster] $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer of the tree at a point, from a net, with a net of its own
proc clock_tree_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  clock_tree_place $inst $x $y
  [$inst findITerm A] connect $input
  set output [clock_tree_net $name]
  [$inst findITerm Y] connect $output
  return $output
}

# Items are lists whose first two elements are a location. They are cut across the longer side
# of their extent into as few parts of at most size items as will do, of equal counts.
proc clock_tree_split {items size} {
  set parts [expr {([llength $items] + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$height > $width}]
  set items [lsort -integer -index $index $items]
  set cut [expr {[llength $items] * ($parts / 2) / $parts}]
  return [concat [clock_tree_split [lrange $items 0 $cut-1] $size] \
    [clock_tree_split [lrange $items $cut end] $size]]
}

# load of a cluster of flops, counted in flop clock pins: the pins and the half perimeter of its
# bounding box, a pin taking about as much as 3.2 um of clock wire on the placement estimate
proc clock_tree_load {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[llength $items] + $box / (3.2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_tree_centre {items} {
  set count [llength $items]
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# cell of a driver by the number of tree inputs it drives
proc clock_tree_size {sizes count} {
  foreach {limit name} $sizes {
    if {$count <= $limit} {
      return [clock_tree_master $name]
    }
  }
  return [clock_tree_master [lindex $sizes end]]
}

if {([info exists ::env(CLOCK_ROOT_BUFFER)] && $::env(CLOCK_ROOT_BUFFER) ne "")
    || ([info exists ::env(CLOCK_GATE_DIRECT_FANOUT)] && $::env(CLOCK_GATE_DIRECT_FANOUT) > 0)} {
  utl::error FLW 192 \
    "the designed core clock tree takes neither CLOCK_ROOT_BUFFER nor CLOCK_GATE_DIRECT_FANOUT"
}
set ::clock_tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $dbu}]
    lappend ::clock_tree_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set ::clock_tree_nets {}

# sides of the bank column
# The banks and maps stand in one column across the middle of the core, and a net whose sinks
# lie on both sides of it detoured around it at global route: one leaf across it read 72 ps on
# the global-route estimate against 24 ps for most (probe designed2). No group of sinks spans
# both sides.
set macro_centres [lmap box $::clock_tree_macros {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set ::clock_tree_column 0
if {[llength $macro_centres]} {
  set ::clock_tree_column [expr {[tcl::mathop::+ {*}$macro_centres] / [llength $macro_centres]}]
}
proc clock_tree_sides {items} {
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 0] < $::clock_tree_column} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [lsearch -all -inline -not -exact [list $west $east] {}]
}

# cells of the tree
# SLVT throughout. The H-tree buffers take about 2.3 fF at their input, so a level can fan out
# widely. A gate or matching buffer drives at most leaf_size flops within leaf_span um, a tap at
# most tap_size gates and matching buffers within tap_span um, and a buffer of the third H-tree
# level at most h3_size taps. Taps and third-level buffers are sized by the number of inputs they
# drive, gates and matching buffers by their load (clock_tree_load), so that light and heavy
# branches take about the same time. A matching buffer is at most a BUFx6f, which keeps a full
# cluster without a gate within about 8 ps of a gate with a full cluster (ICGx5).
set driver_master [clock_tree_master BUFx24_ASAP7_75t_SL]
set h_master [clock_tree_master BUFx24_ASAP7_75t_SL]
set h3_sizes {3 BUFx12f_ASAP7_75t_SL 8 BUFx16f_ASAP7_75t_SL 99 BUFx24_ASAP7_75t_SL}
set tap_sizes {3 BUFx6f_ASAP7_75t_SL 6 BUFx12f_ASAP7_75t_SL 10 BUFx16f_ASAP7_75t_SL 99 BUFx24_ASAP7_75t_SL}
set gate_sizes {3 ICGx1_ASAP7_75t_SL 8 ICGx3_ASAP7_75t_SL 14 ICGx4_ASAP7_75t_SL 99 ICGx5_ASAP7_75t_SL}
set match_sizes {8 BUFx4f_ASAP7_75t_SL 99 BUFx6f_ASAP7_75t_SL}
set leaf_size 16
set group_size 96
set tap_size 16
set h3_size 5
set leaf_span [expr {24 * $dbu}]
set tap_span [expr {32 * $dbu}]

# sinks of the core clock
# The tree hook has moved the clock mux to its pin and taken the macro clock pins off. What the
# mux drives is clock gates and flops; anything else stops the tree here.
set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root [[$mux getFirstOutput] getNet]
set gates {}
set flops {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend flops $iterm
  } else {
    utl::error FLW 193 "the core clock drives [$inst getName]/[[$iterm getMTerm] getName] ($master)"
  }
}
puts "core clock sinks: [llength $gates] clock gates, [llength $flops] flops without a gate"

# regions
# The core is cut into four by four regions, one for each buffer of the third H-tree level,
# each served by its own taps.
set columns 4
set rows 4
set ::clock_tree_grid [list [$core xMin] [$core yMin] \
  [expr {([$core xMax] - [$core xMin]) / double($columns)}] \
  [expr {([$core yMax] - [$core yMin]) / double($rows)}] $columns $rows]
proc clock_tree_region {x y} {
  lassign $::clock_tree_grid left bottom width height columns rows
  set column [expr {min(max(int(($x - $left) / $width), 0), $columns - 1)}]
  set row [expr {min(max(int(($y - $bottom) / $height), 0), $rows - 1)}]
  return [list $column $row]
}
proc clock_tree_pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are split in two at the median of the longer side of their extent until no part spans
# more than span in either direction.
proc clock_tree_split_span {items span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$height > $width}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [clock_tree_split_span [lrange $items 0 $half-1] $span] \
    [clock_tree_split_span [lrange $items $half end] $span]]
}

# groups of flops
# The flops without a gate are cut into groups of at most group_size flops, each of which goes
# to the region of its centre. The flops of a clock gate are split until no group spans more
# than clone_span um, and a gate whose flops are split so gets a copy for each group, on the same
# enable: a lane buffer entry's word runs 80 um along the crossbar.
set clone_span [expr {40 * $dbu}]
set groups [dict create]
set free [lmap iterm $flops {list {*}[clock_tree_pin_location $iterm] $iterm}]

# macro clock pins
# A bank's two clock pins take 25 fF each, as much as 50 flops: hung on a register leaf after
# the tree, they made its flops the latest by 25 ps, at 118 ps of slew (probe designed1). Each
# macro gets a matching buffer of its own beside its pins, which also clocks the macro_flops
# flops without a gate nearest to them. flow/post_cts.tcl then hangs the macro back on this
# buffer's net, the nearest one that clocks registers.
set macro_flops 4
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend macro_pins [$iterm getInst] $iterm
}
set part 0
set macro_groups [dict create]
dict for {macro pins} $macro_pins {
  set locations [lmap iterm $pins {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  lassign [clock_tree_centre $locations] x y
  set free [lsort -integer -index 3 [lmap item $free {
    list {*}$item [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
  }]]
  set key [list [clock_tree_region $x $y] "" $part]
  dict set groups $key [lmap item [lrange $free 0 $macro_flops-1] {lrange $item 0 2}]
  dict set macro_groups $key [list $x $y $pins]
  set free [lmap item [lrange $free $macro_flops end] {lrange $item 0 2}]
  incr part
}

foreach side [clock_tree_sides $free] {
  foreach group [clock_tree_split $side $group_size] {
    dict set groups [list [clock_tree_region {*}[clock_tree_centre $group]] "" $part] $group
    incr part
  }
}
foreach gate $gates {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match SDF* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      utl::error FLW 194 "clock gate [$gate getName] drives [[$iterm getInst] getName] ($master)"
    }
    lappend members [list {*}[clock_tree_pin_location $iterm] $iterm]
  }
  set part 0
  foreach side [clock_tree_sides $members] {
    foreach group [clock_tree_split_span $side $clone_span] {
      dict set groups [list [clock_tree_region {*}[clock_tree_centre $group]] $gate $part] $group
      incr part
    }
  }
}

# clock gates and matching buffers
# Each group's flops are split into clusters of at most leaf_size within leaf_span, each clocked
# directly by a gate or a matching buffer at its centre: a gated group's clusters by its gate,
# the gate itself for the first cluster of its largest group and a copy on the same enable for
# each other cluster; a cluster without a gate by a matching buffer, which stands for a gate, so
# that every flop has the same number of stages. Each macro group is one cluster, whose matching
# buffer stands beside the macro's pins. A leaf buffer under each gate and matching buffer, one
# stage more, made the latest flops later (Designed core clock tree, Probes toward 350 ps).
set largest [dict create]
dict for {key members} $groups {
  lassign $key region gate part
  if {$gate ne "" && (![dict exists $largest $gate]
                      || [llength $members] > [lindex [dict get $largest $gate] 1])} {
    dict set largest $gate [list $part [llength $members]]
  }
}
# the gate or matching buffer of a cluster: a matching buffer without a gate, else the gate
# itself (first) or a copy of it on the same enable; returns the cell, its clock input and the
# net that it drives
proc clock_tree_gate {gate first master} {
  set block [ord::get_db_block]
  if {$gate eq ""} {
    set driver [odb::dbInst_create $block $master core_clock_match_$::clock_tree_matches]
    set driven_net [clock_tree_net core_clock_match_$::clock_tree_matches]
    [$driver findITerm Y] connect $driven_net
    incr ::clock_tree_matches
    return [list $driver A $driven_net]
  }
  if {$first} {
    set driven_net [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    $gate swapMaster $master
    lappend ::clock_tree_nets $driven_net
    return [list $gate CLK $driven_net]
  }
  set driver [odb::dbInst_create $block $master [$gate getName]_copy_$::clock_tree_clones]
  foreach pin {ENA SE} {
    [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set driven_net [clock_tree_net [$driver getName]]
  [$driver findITerm GCLK] connect $driven_net
  incr ::clock_tree_clones
  return [list $driver CLK $driven_net]
}
set ::clock_tree_matches 0
set ::clock_tree_clones 0
set tap_loads [dict create]
dict for {key members} $groups {
  lassign $key region gate part
  set first [expr {$gate ne "" && [lindex [dict get $largest $gate] 0] == $part}]
  set clusters [list $members]
  if {![dict exists $macro_groups $key]} {
    set clusters {}
    foreach cluster [clock_tree_split $members $leaf_size] {
      lappend clusters {*}[clock_tree_split_span $cluster $leaf_span]
    }
  }
  foreach cluster $clusters {
    lassign [clock_tree_centre $cluster] x y
    if {[dict exists $macro_groups $key]} {
      lassign [dict get $macro_groups $key] x y macro_iterms
      set master [clock_tree_master [expr {[llength $macro_iterms] > 1 ?
                                           "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]]
    } else {
      set master [clock_tree_size [expr {$gate eq "" ? $match_sizes : $gate_sizes}] [clock_tree_load $cluster]]
    }
    lassign [clock_tree_gate $gate $first $master] driver input driven_net
    set first 0
    foreach member $cluster {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $driven_net
    }
    if {[dict exists $macro_groups $key]} {
      foreach iterm $macro_iterms {
        $iterm connect $driven_net
      }
    }
    clock_tree_place $driver $x $y
    dict lappend tap_loads $region [list $x $y [$driver findITerm $input]]
  }
}
puts "core clock clusters: $::clock_tree_matches matching buffers, [llength $gates] clock gates and $::clock_tree_clones copies"

# driver and trunk
# A buffer beside the clock mux drives the trunk, one unbuffered wire from the north pin to the
# centre of the core, where the H-tree starts.
$mux swapMaster [clock_tree_master AO21x2_ASAP7_75t_SL]
lassign [$mux getLocation] mux_x mux_y
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    utl::error FLW 195 "[[$iterm getInst] getName] is still on the core clock root"
  }
}
set trunk [clock_tree_buffer core_clock_driver $driver_master \
  [expr {$mux_x + [[$mux getMaster] getWidth] + [$driver_master getWidth] / 2}] $mux_y $root]
lappend ::clock_tree_nets $root

# H-tree
# Buffers at the centres of the core and its quadrants, and in each of the sixteen regions one
# third-level buffer for each set of at most h3_size taps. The taps are the fourth level: the
# gates and matching buffers of a region are split into sets of at most tap_size, each driven by
# a tap at its centre. A third-level buffer stands a third of the way from the region's centre
# to the centre of its taps. One buffer at the region's centre for all its taps (up to 22) read
# 8 ps later at SS than four to a buffer there; buffers at the centres of their taps read the
# same insertion with 18 ps more skew, on longer nets of the quadrant buffers (Designed core
# clock tree, Probes toward 350 ps).
set level1 [clock_tree_buffer core_clock_h1 $h_master $centre_x $centre_y $trunk]
set h_nets [list $trunk $level1]
set taps 0
foreach quadrant {{0 0} {1 0} {0 1} {1 1}} {
  lassign $quadrant qx qy
  set x2 [expr {[$core xMin] + (2 * $qx + 1) * ([$core xMax] - [$core xMin]) / 4}]
  set y2 [expr {[$core yMin] + (2 * $qy + 1) * ([$core yMax] - [$core yMin]) / 4}]
  set level2 [clock_tree_buffer core_clock_h2_${qx}_$qy $h_master $x2 $y2 $level1]
  lappend h_nets $level2
  foreach sub {{0 0} {1 0} {0 1} {1 1}} {
    set region [list [expr {2 * $qx + [lindex $sub 0]}] [expr {2 * $qy + [lindex $sub 1]}]]
    if {![dict exists $tap_loads $region]} {
      continue
    }
    set sets {}
    foreach side [clock_tree_sides [dict get $tap_loads $region]] {
      foreach set [clock_tree_split $side $tap_size] {
        lappend sets {*}[clock_tree_split_span $set $tap_span]
      }
    }
    lassign $region column row
    set x3 [expr {[$core xMin] + (2 * $column + 1) * ([$core xMax] - [$core xMin]) / 8}]
    set y3 [expr {[$core yMin] + (2 * $row + 1) * ([$core yMax] - [$core yMin]) / 8}]
    set items [lmap set $sets {list {*}[clock_tree_centre $set] $set}]
    set part 0
    foreach h3_group [clock_tree_split $items $h3_size] {
      lassign [clock_tree_centre $h3_group] x y
      set x [expr {$x3 + ($x - $x3) / 3}]
      set y [expr {$y3 + ($y - $y3) / 3}]
      set name core_clock_h3_${column}_${row}_$part
      incr part
      set level3 [clock_tree_buffer $name [clock_tree_size $h3_sizes [llength $h3_group]] $x $y $level2]
      lappend h_nets $level3
      foreach item $h3_group {
        set set [lindex $item 2]
        lassign [clock_tree_centre $set] x y
        set tap [clock_tree_buffer core_clock_tap_$taps [clock_tree_size $tap_sizes [llength $set]] $x $y $level3]
        foreach load $set {
          [lindex $load 2] connect $tap
        }
        incr taps
      }
    }
  }
}
puts "core clock H-tree: [expr {[llength $h_nets] - 1}] buffers in three levels, $taps taps"

# trunk and H-tree wires
# Triple width and double spacing on M6 and M7 for the trunk and the H-tree nets down to the taps.
# The plan's double width breaks the kit's rule that a wire's width may not be an even multiple of
# the minimum (M6.W.3: four markers on final-6's H-tree in sign-off's drc, runs/seventh_pass.rst).
set widths {}
set spacings {}
foreach layer {M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {3.0 * [$tech_layer getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name core_clock_trunk -width $widths -spacing $spacings
foreach net $h_nets {
  assign_ndr -ndr core_clock_trunk -net [$net getName]
}

# stages from the port to every flop
# mux, driver, three H-tree levels, tap, gate or matching buffer
set stage_counts [dict create]
foreach net $::clock_tree_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set stages 1
    while {$inst ne $mux && $stages < 20} {
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set inst [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]
      incr stages
    }
    dict incr stage_counts $stages
  }
}
puts "core clock stages from the port to the flops (stages: flops): $stage_counts"
if {[dict size $stage_counts] != 1} {
  utl::error FLW 196 "the core clock tree has flops at different depths: $stage_counts"
}

# insertion and skew on the tree hook's wire estimate
# The placement constraints keep the clocks ideal, and the estimate leaves ideal clock nets
# without wires: the clocks are propagated for this report alone. With the lane clocks left
# ideal, the latest arrival at some flops came from another clock's edge.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max
set latest 0.0
set earliest inf
set flop_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string match "* core_clk *" [$path tag]]} {
    utl::error FLW 197 "[get_full_name $pin] has no core_clk arrival"
  }
  set latest [expr {max($latest, [$path arrival])}]
  set earliest [expr {min($earliest, [$path arrival])}]
  incr flop_count
}
unset_propagated_clock [all_clocks]
puts [format "core clock tree before legalization: insertion %.1f ps, skew %.1f ps over %d flops" \
  [expr {$latest * 1e12}] [expr {($latest - $earliest) * 1e12}] $flop_count]

# The tree builder leaves every net of this tree alone; it builds the lane clocks' trees.
foreach net [lsort -unique $::clock_tree_nets] {
  cts::set_skip_clock_nets $net
}

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts skew_plan.tcl]

read_corner_views
read_db $::env(ODB_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

proc stage_time {label start} {
  puts [format "cts: %-30s %6.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: [$net getName] has no driver"
}

# The output of a buffer or inverter of the tree, else NULL.
proc tree_output {inst} {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} { return "NULL" }
  foreach pin {X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK CELLS
set trunk_master sky130_fd_sc_hd__clkbuf_16
set gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_cells {}
set top_nets {}

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # the net takes a name of its own, since a netlist reader refuses a cell
  # and a wire of one name
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::clock_cells $inst
  return $output
}

# A copy of a clock gate with the same enables, clocked from INPUT.
proc add_gate {name original x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::gate_master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  foreach pin {GATE SCE} { [$inst findITerm $pin] connect [[$original findITerm $pin] getNet] }
  [$inst findITerm CLK] connect $input
  set output [odb::dbNet_create $::block ${name}_gclk]
  $output setSigType CLOCK
  [$inst findITerm GCLK] connect $output
  lappend ::clock_cells $inst
  return $output
}

proc mean_place {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Sinks split in halves across their longer side until no part holds more
# than LIMIT or spans more than REACH um on its longer side.
proc split_sinks {iterms limit {reach 1e9}} {
  if {[llength $iterms] < 2} { return [list $iterms] }
  set keyed [lmap iterm $iterms {list {*}[centre [$iterm getInst]] $iterm}]
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && max($width, $height) <= $reach} { return [list $iterms] }
  set sorted [lmap item [lsort -real -index [expr {$width >= $height ? 0 : 1}] $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] [split_sinks [lrange $sorted $half end] $limit $reach]]
}

proc nearest {x y places} {
  set best ""
  set best_distance 1e12
  dict for {key place} $places {
    lassign $place px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# CLK_SMP SINKS
# The capture registers of each SRAM wrapper go with its macro onto the
# early branch, so that the read data and the register that takes it keep
# the same clock. The sinks of each clock gate are found behind its output.
set port_net [[$block findBTerm clk_smp] getNet]
set early_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set wrapper [regsub {\.u_macro$} [$inst getName] {}]
  # A port that the wrapper ties off shares the tie net with other pins,
  # so a pin counts only on the clock pin's net or a clock gate's output.
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set clocked [expr {$net eq $port_net}]
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [string match *dlclkp* [[[$source getInst] getMaster] getName]]} { set clocked 1 }
    }
    if {$clocked} { dict lappend early_groups $wrapper $iterm }
  }
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { continue }
  foreach wrapper [dict keys $early_groups] {
    if {[string first "$wrapper.read_data" [$inst getName]] == 0} {
      dict lappend early_groups $wrapper $clock_pin
      break
    }
  }
}
set early_pins [concat {*}[dict values $early_groups]]

# Domains: the free registers on the pin, and the registers behind each gate.
# A gate of at most word_limit registers, such as a storage word's, is a word
# gate. It stays a single cell beside its registers and drives them directly,
# and its clock pin is a sink of a word cluster below a plain root. Making
# each word gate a domain would give about 455 roots, most on the west taps.
set word_limit 64
set gates {}
set word_gates {}
set domains [dict create free {} words {}]
foreach iterm [sinks $port_net] {
  if {$iterm in $early_pins} { continue }
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    dict lappend domains free $iterm
  }
}
set early_gate [dict create]
foreach gate $gates {
  set gated [sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $gated] <= $word_limit && [llength [lmap iterm $gated {expr {$iterm in $early_pins ? $iterm : [continue]}}]] == 0} {
    lappend word_gates $gate
    continue
  }
  dict set domains [$gate getName] {}
  foreach iterm $gated {
    if {$iterm in $early_pins} {
      dict set early_gate [regsub {\.u_macro$|\.read_data.*$} [[$iterm getInst] getName] {}] $gate
    } else {
      dict lappend domains [$gate getName] $iterm
    }
  }
}
# A storage word's flops lie along its bit columns, a median 210 um apart,
# and the tree below one gate took three levels to reach them. Each word gate
# therefore gets a copy beside every group of at most copy_limit of its flops
# within copy_reach um, and each copy drives its group directly. Groups of 16
# within 100 um gave 247 ps of clock slew at tt (limit 150) at 2,216 flops: a
# copy reaches 150 ps at about 48 fF, and such a group's wire alone took up
# to 60 fF. Groups of 8 within 60 um keep the estimated load (1.8 fF a clock
# pin, 0.17 fF/um of wire) at most 49 fF, where the old groups reached 97.
set copy_limit 8
set copy_reach 60.0
set gates [lmap gate $gates {expr {$gate in $word_gates ? [continue] : $gate}}]
set word_copies 0
foreach gate $word_gates {
  $gate swapMaster [$db findMaster $gate_master]
  set parts [split_sinks [sinks [[$gate findITerm GCLK] getNet]] $copy_limit $copy_reach]
  set index 0
  foreach part $parts {
    lassign [mean_place $part] x y
    if {[incr index] == 1} {
      set copy $gate
      $gate setLocation [um $x] [um $y]
    } else {
      move_sinks $part [add_gate [$gate getName]_copy$index $gate $x $y $port_net]
      set copy [$block findInst [$gate getName]_copy$index]
      incr word_copies
    }
    dict lappend domains words [$copy findITerm CLK]
  }
  lappend clock_cells $gate
}
puts "cts: [llength $word_gates] word gates with $word_copies copies"
puts "cts: clk_smp has [llength [dict get $domains free]] free registers, [llength $gates] clock gates,\
  [llength $word_gates] word gates and [dict size $early_groups] SRAMs on early branches"
dict for {name pins} $domains { puts [format "cts: domain %-36s %5d registers" $name [llength $pins]] }
foreach iterm [concat {*}[dict values $domains] $early_pins] { $iterm disconnect }
foreach gate $gates { [$gate findITerm CLK] disconnect }

# TRUNK
# One stage from the pin along the middle of the band to both arm ends,
# where the H-tree turns north and south. Long stages are cheaper than many
# short ones, because a buffer's own delay outweighs that of the wire.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set band_y0 [microns [$core yMin]]
set band_y1 [microns [$core yMax]]
set die_middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} { continue }
  set box [$inst getBBox]
  if {[microns [$box yMax]] < $die_middle} {
    set band_y0 [expr {max($band_y0, [microns [$box yMax]] + $halo)}]
  } else {
    set band_y1 [expr {min($band_y1, [microns [$box yMin]] - $halo)}]
  }
}
set centre_y [expr {($band_y0 + $band_y1) / 2}]
set quarter_width [expr {($core_x1 - $core_x0) / 4}]
set quarter_height [expr {([$core yMax] - [$core yMin]) / 4.0 / $dbu}]
set pin_y [lindex [centre [$block findBTerm clk_smp]] 1]

# H-TREE
# Two buffers at the pin drive one trunk each, to the west and to the east
# arm end, so that the long east run does not also carry the west arm.
# Beside each arm end, each early SRAM branch of its side gets a feed of its
# own from the trunk.
set taps [dict create]
set arms [dict create]
set feeds [dict create]
set trunks [dict create]
# A clkbuf_16 stage served 1,300 um of trunk at 0.62 ns, so a longer run
# gets repeaters at equal steps along the band's centre line. Both trunks
# take as many stages as the longer one needs, so that the west arm does
# not arrive a stage ahead of the east one.
set stage_reach 1300.0
set steps 1
foreach dx {1 3} {
  set run [expr {$dx * $quarter_width + abs($centre_y - $pin_y)}]
  set steps [expr {max($steps, int(ceil($run / $stage_reach)))}]
}
foreach {side dx} {w 1 e 3} {
  set x [expr {$core_x0 + $dx * $quarter_width}]
  set trunk [add_buffer clk_trunk_$side $trunk_master [expr {$core_x0 + 2}] $pin_y $port_net]
  lappend top_nets $trunk
  for {set step 1} {$step < $steps} {incr step} {
    set relay_x [expr {$core_x0 + ($x - $core_x0) * $step / double($steps)}]
    set trunk [add_buffer clk_relay_${side}$step $trunk_master $relay_x $centre_y $trunk]
    lappend top_nets $trunk
  }
  dict set trunks $side $trunk
  dict set feeds $side [list $x $centre_y]
  # Four taps to an arm, one to each quarter of its half of the die. With
  # two, a west tap drove 16 sub-taps over the whole strip, and their inputs
  # saw 1.2 ns of slew at ss. Each arm end has two buffers, one for the
  # south and one for the north pair of taps: one buffer for all four was a
  # stage of 0.64 to 0.75 ns at ss over 1,300 to 1,700 um of wire.
  foreach {half dy} {s -1 n 1} {
    set arm [add_buffer clk_arm_$side$half $trunk_master $x [expr {$centre_y + $dy * 6}] $trunk]
    lappend top_nets $arm
    dict set arms $side$half [list $arm $x $centre_y]
    foreach {edge dx} [list ${half}w -1 ${half}e 1] {
      set tap_x [expr {$x + $dx * $quarter_width / 2}]
      set tap_y [expr {$centre_y + $dy * $quarter_height}]
      dict set taps $side$edge [list [add_buffer clk_tap_$side$edge $trunk_master $tap_x $tap_y $arm] $tap_x $tap_y]
      lappend top_nets [lindex [dict get $taps $side$edge] 0]
    }
  }
}

# CLUSTER ROOTS
# Every domain is cut into clusters of at most root_limit registers and
# root_reach um by quadrant and by place. The lanes' registers spread wide,
# and clusters cut by count alone left trees 0.8 ns later than the rest. Each cluster gets a root at its centre: a copy of
# the domain's clock gate, or a buffer for the free registers. The gate is
# so one stage of the tree, not a stage above a tree of its own that spans
# the die.
# The east arm ends 0.45 ns later than the west one at ss, behind two trunk
# stages of 1,070 um each, so clusters on the east taps take at most 100
# registers within 200 um, which saves a level of the tree below their roots.
set root_limit 200
set root_reach 300.0
set east_limit 100
set east_reach 200.0
# A word root drives its gates directly. With up to 43 gates over 300 um
# that stage took 0.47 ns at ss, so a word root takes at most 24 gates within
# 150 um.
set word_root_limit 24
set word_root_reach 150.0
set tap_places [dict map {name entry} $taps {lrange $entry 1 2}]
set entries {}
dict for {domain pins} $domains {
  set by_tap [dict create]
  foreach iterm $pins {
    dict lappend by_tap [nearest {*}[centre [$iterm getInst]] $tap_places] $iterm
  }
  dict for {tap tap_pins} $by_tap {
    set far [expr {[string index $tap 0] eq "e"}]
    set limit [expr {$domain eq "words" ? $word_root_limit : ($far ? $east_limit : $root_limit)}]
    set reach [expr {$domain eq "words" ? $word_root_reach : ($far ? $east_reach : $root_reach)}]
    foreach cluster [split_sinks $tap_pins $limit $reach] {
      lappend entries [list {*}[mean_place $cluster] $domain $tap $cluster]
    }
  }
}

# Each tap moves to the centre of its clusters, so that its sub-taps are
# reached over the shortest wires.
foreach tap [dict keys $taps] {
  set places {}
  foreach entry $entries {
    if {[lindex $entry 3] eq $tap} { lappend places [lrange $entry 0 1] }
  }
  if {[llength $places] == 0} { continue }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  [[driver [lindex [dict get $taps $tap] 0]] getInst] setLocation [um $x] [um $y]
  dict set taps $tap [list [lindex [dict get $taps $tap] 0] $x $y]
  puts [format "cts: tap %-3s at %.0f %.0f" $tap $x $y]
}

# Each arm buffer moves to the middle of its trunk end and its two taps.
dict for {arm entry} $arms {
  lassign $entry net x y
  set side [string index $arm 0]
  set half [string index $arm 1]
  foreach edge [list ${half}w ${half}e] {
    lassign [dict get $taps $side$edge] - tap_x tap_y
    set x [expr {$x + $tap_x}]
    set y [expr {$y + $tap_y}]
  }
  [[driver $net] getInst] setLocation [um [expr {$x / 3}]] [um [expr {$y / 3}]]
  dict set arms $arm [list $net [expr {$x / 3}] [expr {$y / 3}]]
  puts [format "cts: arm %-3s at %.0f %.0f" $arm [expr {$x / 3}] [expr {$y / 3}]]
}

# SUB-TAPS AND MID-TAPS
# A tap of the west half serves over 70 roots, most of the lanes' clusters,
# and driving them all from one cell spread their arrivals over 1.4 ns at
# ss. Each tap therefore drives sub-taps at the centres of groups of at most
# subtap_limit roots, found by halving the group across its longer side.
# With four taps to an arm the north-west tap still drove 16 sub-taps over
# 1,380 um, a stage of 1.04 ns at ss with 0.91 ns of slew at the sub-taps'
# inputs, so a level of mid-taps of at most four sub-taps stands between
# where a tap has more than eight.
set subtap_limit 8
set midtap_above 8
set midtap_limit 4
proc split_places {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_places [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_places [lrange $sorted $half end] $limit]]
}

set subtap_places [dict create]
set subtap_nets [dict create]
set entry_inputs [dict create]
foreach tap [dict keys $taps] {
  set items {}
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] x y domain entry_tap
    if {$entry_tap eq $tap} { lappend items [list $x $y $index] }
  }
  set groups {}
  set group_index 0
  foreach group [split_places $items $subtap_limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    lappend groups [list $x $y $group_index $group]
    incr group_index
  }
  # A tap with more than midtap_above sub-taps drives them through a level
  # of mid-taps, each at the centre of at most midtap_limit sub-taps. A tap
  # with fewer drives its sub-taps itself: a mid-tap level on every tap made
  # the taps of four to eight sub-taps 0.2 ns later at ss.
  set count 0
  set mids 0
  set tap_net [lindex [dict get $taps $tap] 0]
  set midgroups [expr {[llength $groups] > $midtap_above ? [split_places $groups $midtap_limit] : [list $groups]}]
  foreach midgroup $midgroups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $midgroup {lindex $item 0}]] / double([llength $midgroup])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $midgroup {lindex $item 1}]] / double([llength $midgroup])}]
    if {[llength $midgroups] > 1} {
      set mid [add_buffer clk_midtap_${tap}_[incr mids] $trunk_master $x $y $tap_net]
    } else {
      set mid $tap_net
    }
    foreach item $midgroup {
      lassign $item x y - group
      set name clk_subtap_${tap}_[incr count]
      set net [add_buffer $name $trunk_master $x $y $mid]
      dict set subtap_places $name [list $x $y]
      dict set subtap_nets $name $net
      foreach entry $group { dict set entry_inputs [lindex $entry 2] $net }
    }
  }
  puts [format "cts: tap %-3s %3d roots on %2d sub-taps below %d mid-taps" $tap [llength $items] $count $mids]
}

set roots [dict create]
set copies 0
set domain_index [dict create]
for {set index 0} {$index < [llength $entries]} {incr index} {
  lassign [lindex $entries $index] x y domain tap cluster
  set input [dict get $entry_inputs $index]
  dict incr domain_index $domain
  set count [dict get $domain_index $domain]
  if {$domain eq "free"} {
    set net [add_buffer clk_root_${tap}_$count $trunk_master $x $y $input]
  } elseif {$domain eq "words"} {
    set net [add_buffer clk_word_root_${tap}_$count $trunk_master $x $y $input]
  } else {
    set original [$block findInst $domain]
    if {$count == 1} {
      $original swapMaster [$db findMaster $gate_master]
      $original setLocation [um $x] [um $y]
      [$original findITerm CLK] connect $input
      set net [[$original findITerm GCLK] getNet]
      lappend clock_cells $original
    } else {
      set net [add_gate [$original getName]_copy$count $original $x $y $input]
      incr copies
    }
  }
  move_sinks $cluster $net
  dict set roots [$net getName] [list $domain $tap [llength $cluster]]
}
puts "cts: [dict size $roots] cluster roots, $copies clock gate copies"
foreach tap [lsort [dict keys $taps]] {
  set kinds [dict create free 0 words 0 lane 0 comb 0 other 0]
  dict for {name entry} $roots {
    lassign $entry domain root_tap
    if {$root_tap ne $tap} { continue }
    if {$domain in {free words}} {
      dict incr kinds $domain
    } elseif {[string match *u_comb_* $domain]} {
      dict incr kinds comb
    } elseif {[string match *u_lane.u_gate* $domain]} {
      dict incr kinds lane
    } else {
      dict incr kinds other
    }
  }
  puts [format "cts: tap %-3s roots: %2d free, %2d word, %2d lane, %2d comb, %2d other" $tap {*}[dict values $kinds]]
}

# SRAM BRANCHES
# Each SRAM takes its clock pins and capture registers onto a branch of its
# own, with the offset that the skew schedule plans at ss. An early SRAM
# gets a feed beside the arm end of its side and a buffer at the centre of
# its pins. One behind a clock gate gets a copy of that gate beside the arm
# end, which drives the branch itself where the SRAM is near. The gate is a
# weak driver, so a farther SRAM gets the copy at the pin and a buffer beside
# it that drives the whole way. An SRAM at the mean arrival gets a root at
# the centre of its pins, fed from beside the nearest arm buffer.
set early_nets {}
set branch_offsets [dict create]
dict for {wrapper pins} $early_groups {
  set plain [string map {\\ {}} $wrapper]
  if {![dict exists $skew_schedule $plain]} { error "cts: $plain has no plan in the skew schedule" }
  set offset [dict get $skew_schedule $plain plan $slow_corner]
  lassign [mean_place $pins] x y
  set side [nearest $x $y $feeds]
  set name clk_sram_[regsub -all {[^A-Za-z0-9]+} [regsub {^u_} $wrapper {}] {_}]
  lassign [dict get $feeds $side] feed_x feed_y
  set trunk [dict get $trunks $side]
  if {$offset >= 0} {
    # A feed beside the nearest arm buffer drives the branch, which the
    # balance then pads to its plan. Hung on a sub-tap, a delay-line memory
    # came 0.35 ns late of its plan at ss; hung on a tap, it slowed that
    # tap's other loads by 0.14 ns; one feed for the memories of an arm
    # drove three long wires and left them 0.3 ns late.
    set arm [nearest $x $y [dict map {arm_name arm_entry} $arms {lrange $arm_entry 1 2}]]
    lassign [dict get $arms $arm] arm_net arm_x arm_y
    set input [add_buffer ${name}_feed $trunk_master [expr {$arm_x + 4}] $arm_y $arm_net]
    if {[dict exists $early_gate $wrapper]} {
      set early [add_gate $name [dict get $early_gate $wrapper] $x $y $input]
    } else {
      set early [add_buffer $name $trunk_master $x $y $input]
    }
  } elseif {[dict exists $early_gate $wrapper] && abs($x - $feed_x) < $quarter_width / 2} {
    set early [add_gate $name [dict get $early_gate $wrapper] $feed_x [expr {$feed_y - 6}] $trunk]
  } elseif {[dict exists $early_gate $wrapper]} {
    set gated [add_gate ${name}_gate [dict get $early_gate $wrapper] [expr {$core_x0 + 2}] [expr {$pin_y + 6}] $port_net]
    set early [add_buffer $name $trunk_master [expr {$core_x0 + 4}] [expr {$pin_y + 6}] $gated]
    lappend top_nets $early
  } else {
    set input [add_buffer ${name}_feed $trunk_master $feed_x [expr {$feed_y - 6}] $trunk]
    set early [add_buffer $name $trunk_master $x $y $input]
  }
  move_sinks $pins $early
  lappend early_nets $early
  dict set branch_offsets [$early getName] $offset
  puts [format "cts: SRAM branch %-36s %3d pins at %.0f %.0f, plan %+.2f ns" $wrapper [llength $pins] $x $y $offset]
}

# TOP RULE
# The trunks, the arms and the taps get double spacing. The feeds share the
# band gap with the arm, and keep the plain rule.
create_ndr -name clock_top -spacing {met3 *2 met4 *2}
foreach net $top_nets { assign_ndr -ndr clock_top -net [$net getName] }

global_connect
detailed_placement
puts "cts: [llength $clock_cells] trunk, H-tree, root and branch cells"

# TREES BELOW THE ROOTS
# The tree builder works below each cluster root and each SRAM branch, and
# on the two small clocks. The taps and sub-taps drive their few loads
# directly: a tree on a tap net cost three more stages.
set tree_nets [concat [lmap name [dict keys $roots] {expr {[string match clk_word_root_* $name] ? [continue] : [$block findNet $name]}}] $early_nets \
  [[$block findBTerm clk_fab] getNet] [[$block findBTerm clk_ring] getNet]]
set start [clock milliseconds]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -max_skew 0.3 -apply_ndr none
stage_time "clock_tree_synthesis" $start

# SRAM PINS AT THE DEPTH OF THE REGISTERS
# The tree builder gives an SRAM clock pin a leaf of its own, at another
# depth than the capture registers of its branch. On the first routed layout
# of release 2.1 such pins came 0.2 to 0.3 ns before or after their capture
# registers at ss, while the balance and the ECO hold only the branch to its
# plan. Each SRAM clock pin therefore gets a copy of the driver of the
# register leaf nearest to it, fed from the same net and placed beside that
# driver, so that pin and registers sit equally deep below the branch root,
# with the same inversions. Moving the pin onto that leaf itself slowed the
# leaf: a pin 584 um away took its registers to 165 ps of slew at tt (limit
# 150). A copy placed at the pin put that wire on the net above the leaves,
# and the capture registers of one branch then spread over 0.25 ns at ss.
# The cells that then drive nothing go.
proc branch_leaves {net} {
  set leaves {}
  set macros {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [sinks $current] {
      set inst [$iterm getInst]
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && $current ni $leaves} {
        lappend leaves $current
      }
    }
  }
  return [list $leaves $macros]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "cts: [$inst getName] has no input"
}

set macro_leaves 0
set removed_cells 0
foreach net $early_nets {
  lassign [branch_leaves $net] leaves macros
  if {[llength $leaves] == 0} { error "cts: [$net getName] has no register leaf" }
  foreach pin $macros {
    set old [$pin getNet]
    if {$old in $leaves} { continue }
    set box [$pin getBBox]
    set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set places [dict create]
    foreach leaf $leaves { dict set places $leaf [centre [[driver $leaf] getInst]] }
    set leaf [nearest $px $py $places]
    set model [[driver $leaf] getInst]
    set name [$model getName]_sram[incr macro_leaves]
    set copy [odb::dbInst_create $block [$model getMaster] $name]
    $copy setLocation {*}[$model getLocation]
    $copy setPlacementStatus PLACED
    set model_input [input_of $model]
    [$copy findITerm [[$model_input getMTerm] getName]] connect [$model_input getNet]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$copy findITerm [[[tree_output $model] getMTerm] getName]] connect $output
    $pin disconnect
    $pin connect $output
    puts [format "cts: %s/%s on %s (%s), a copy of the driver of %s" [[$pin getInst] getName] [[$pin getMTerm] getName] \
      $name [[$model getMaster] getName] [$leaf getName]]
    while {[llength [sinks $old]] == 0 && $old ne $net} {
      set inst [[driver $old] getInst]
      set above [[input_of $inst] getNet]
      foreach iterm [$inst getITerms] { $iterm disconnect }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed_cells
      set old $above
    }
  }
}
puts "cts: $macro_leaves SRAM clock pins on copies of register leaf drivers, $removed_cells tree cells removed"

# A clock of ten registers or fewer can be left without a tree.
foreach port {clk_fab clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set loads [sinks $net]
  if {[llength $loads] > 1 || [[[lindex $loads 0] getInst] findITerm CLK] ne "NULL"} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name ${port}_root -net_name ${port}_root_net
  }
}

# SCAN ENABLE AND TEST MODE
# Both ports get a buffer of their own. The fanout behind them was buffered
# by repair_design at placement.
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name ${port}_root -net_name ${port}_root_net
}

# BALANCE
# The mean arrival of each branch at ss is measured at its sinks, and each
# SRAM branch is held at its planned offset from the mean of all registers.
# Delay cells go in front of the driver of a branch that comes too soon, so
# that each drives one pin and the driver keeps the tree's slew.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# The SRAM branches aim at their plans. In release 2.0 routing made them
# later, and they aimed 50 ps ahead; in release 2.1 routing makes the mean
# of all registers later than the SRAM branches by 0.06 ns on average (-0.11
# to +0.02 ns at ss, from this estimate to the routed layout), since the
# word branches grow most, and the ECO round can only add delay.
set routing_margin 0.0
# Branches padded up to the latest one came 0.05 to 0.09 ns later than it at
# ss once routed: their long wires in the west strip route longer than the
# placement estimate. They are padded to 0.08 ns short of it. The word roots
# drive their gates over more wire than the estimate sees: once routed, the
# staging words arrived latest of all (95th percentile 3.93 ns at ss, 4.04
# ns at most, against 3.90 ns at most for every other kind of register), so
# they are padded to a further 0.12 ns short of it.
set pad_allowance 0.08
set word_allowance 0.12
set tolerance 0.05
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.0
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.6
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.35
  sky130_fd_sc_hd__clkbuf_4 0.21
}

# Rising arrival at a pin, midway between early and late.
proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text { report_arrival -scene $::slow_corner -digits 4 $pin }
  if {![regexp {\(clk_smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk_smp arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Register clock pins under a branch, found by walking down through the tree.
proc branch_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [sinks $current] {
      set inst [$iterm getInst]
      set output [tree_output $inst]
      if {[string match *dlclkp* [[$inst getMaster] getName]]} { set output [$inst findITerm GCLK] }
      if {$output ne "NULL"} {
        if {![dict exists $::branches [[$output getNet] getName]]} { lappend queue [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc branch_mean {pins} {
  set step [expr {max(1, [llength $pins] / 150)}]
  set values {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} { lappend values [arrival [lindex $pins $index]] }
  return [mean_of $values]
}

set branches [dict create]
foreach name [dict keys $roots] { dict set branches $name normal }
foreach net $early_nets { dict set branches [$net getName] early }

# An SRAM branch counts by the middle of its earliest and latest pin, the
# macro pins and capture registers together, since the check holds each pin
# to the plan. The power memory's capture registers spread over 0.08 ns and
# stood 0.08 ns earlier than its macro pins, so a branch aimed by the macro
# pins alone left them 0.157 ns early of a plan at the mean.
proc branch_middle {pins} {
  set values [lmap iterm $pins {arrival $iterm}]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

proc measure_branches {} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name kind} $::branches {
    set pins [branch_registers [$::block findNet $name]]
    if {$kind eq "early"} {
      dict set means $name [branch_middle $pins]
    } else {
      set pins [lmap iterm $pins {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
      dict set means $name [branch_mean $pins]
    }
  }
  return $means
}

# The target is fixed by the first measurement, and each round adds at
# most one cell to a branch, so that no branch overshoots it.
set pads 0
set means [measure_branches]
set normal [dict filter $means script {name value} {expr {[dict get $::branches $name] eq "normal"}}]
set latest [tcl::mathfunc::max {*}[dict values $normal]]
for {set round 1} {$round <= 8} {incr round} {
  set register_mean [mean_clock_arrival clk_smp $slow_corner]
  set changed 0
  dict for {name mean} $means {
    set kind [dict get $branches $name]
    if {$kind eq "early" && $round < 3} { continue }
    if {$kind eq "early"} {
      set target [expr {$register_mean + [dict get $branch_offsets $name] - $routing_margin}]
    } elseif {[string match clk_word_root_* $name]} {
      set target [expr {$latest - $pad_allowance - $word_allowance}]
    } else {
      set target [expr {$latest - $pad_allowance}]
    }
    set deficit [expr {$target - $mean}]
    puts [format "cts: round %d %-36s %6.3f ns, %+6.3f to go" $round $name $mean $deficit]
    foreach {cell delay} $delay_cells {
      if {$deficit > $tolerance && $delay <= $deficit + $tolerance} {
        set root [driver [$block findNet $name]]
        set input [$root getInst]
        set input [expr {[$input findITerm CLK] ne "NULL" ? [$input findITerm CLK] : [$input findITerm A]}]
        insert_buffer -load_pins [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
          -buffer_cell $cell -buffer_name clk_pad_[incr pads] -net_name clk_pad_${pads}_clk -location [centre [$input getInst]]
        set changed 1
        break
      }
    }
  }
  if {!$changed && $round >= 3} { break }
  set means [measure_branches]
}
puts "cts: $pads delay cells"

# Repair must leave the trunk, the H-tree and the branch roots as built.
foreach inst $clock_cells { set_dont_touch [get_cells [$inst getName]] }
detailed_placement

# CLOCK REPORT
read_sdc $::env(SDC_FUNC)
# Scan enable is left free in the flow, so that repair also sees the shift
# paths into SCD. Hold on them binds behind the early SRAM branches.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach corner [dict keys $corners] {
  set mean [mean_clock_arrival clk_smp $corner]
  puts [format "cts: %-14s clk_smp mean register arrival %.3f ns" $corner $mean]
  dict for {wrapper pins} $early_groups {
    set macro_pin [lindex $pins 0]
    set pin [get_pins "[[$macro_pin getInst] getName]/clk0"]
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    regexp {\(clk_smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts [format "cts: %-14s %-36s clk0 %.3f ns, %+.3f ns from the mean" $corner $wrapper \
      [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
  }
}
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
puts [read [set handle [open $reports/cts_skew.rpt]]]
close $handle
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Port budgets now count from the mean arrival, so the SDC is read again
# after the tree.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} { continue }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# PORTS AND SLEW
# Every port that switches gets a buffer of its own, and the long nets that
# the tree and the port buffers leave get repeaters.
buffer_ports
# The SRAM address pins keep their own 0.04 ns slew limit at tt and ff, so
# every tie cell gets one load and stands next to it.
repair_tie_fanout -separation 1
# test_mode is held at 0 by case analysis, under which repair_design would
# leave its long net to the reset bypass muxes alone.
unset_case_analysis [get_ports test_mode]
set start [clock milliseconds]
estimate_parasitics -placement
repair_design
stage_time "repair_design" $start
set_case_analysis 0 [get_ports test_mode]

set start [clock milliseconds]
repair_timing -setup -setup_margin 0.15 -skip_last_gasp
stage_time "setup repair" $start

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set start [clock milliseconds]
# The flow reads long clock wires slower than signoff does, which hides
# about 0.12 ns of hold skew, so repair keeps 0.15 ns in hand. A margin of
# 0.2 ns also took every shift between two comb delays on one leaf, which
# has 0.187 ns at ff now that no enable cell stands before D, and ran out of
# buffers. The setup margin keeps a hold cell off input paths that have
# little to spare.
repair_timing -hold -hold_margin 0.15 -setup_margin 0.15 -max_buffer_percent 2
stage_time "hold repair" $start
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
set hold_area [cell_area $added]
set total_area [cell_area [$block getInsts]]
puts [format "cts: hold repair added %d cells, %.0f um2, %.2f%% of the standard-cell area" \
  [llength $added] $hold_area [expr {100.0 * $hold_area / $total_area}]]

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement
global_connect

# CLOCK TREE TIMING
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
foreach corner [dict keys $corners] {
  foreach side {max min} {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
    set slacks [lmap {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
    if {[llength $slacks] == 0} { error "cts: no $side path at $corner" }
    set slack [tcl::mathfunc::min {*}$slacks]
    puts [format "cts: %-14s worst %s slack %s ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
report_clock_skew > $reports/cts_skew_repaired.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $::env(ODB_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] apply.tcl]

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }

# TAPS
# Release 2.2's signals that the change reads, each by the cell pin that
# drives it or the register input that reads it, so that the same list
# serves the placed and the routed database. The functions were read off the netlist and are proved by the
# equivalence checks.
set ring_neighbour {u_map.gain_headroom\[0\]$_DFFE_PP0P_}
set cfg_neighbour {u_cfg.gain_headroom\[0\]$_DFFE_PP0P_}
set adc_neighbour {u_adc.atten_changed$_DFF_PP0_}
set taps [dict create \
  write_gain      {_108731_ X} \
  write_data_24   [list {u_ring.hold\[8\]$_DFF_P_} Q] \
  read_gain       {_074027_ Y} \
  read_byte_3     {_073840_ Y} \
  read_old        [list {u_ring.ring_out_data\[0\]$_DFF_PP0_} D] \
  reload_gain     {_080086_ Y} \
  reload_idle     {rebuffer15359 X} \
  reload_old      [list {u_map.settings_data\[24\]$_DFFE_PP_} D] \
  held_data_24    [list {u_cfg.held_data\[24\]$_DFFE_PP_} Q] \
  load_gain_n     {_117342_ Y} \
  atten_changed   [list $adc_neighbour Q] \
  adc_old         [list {u_adc.adc_blank$_DFF_PP0_} D]]

# read_gain     address is 0x0105
# read_byte_3   the read word's top byte goes out this edge
# read_old      what ring_out_data[0] took in release 2.2
# reload_gain   the reload sends GAIN (group 0, item 3)
# reload_idle   low when a reload word is launched
# reload_old    what settings_data[24] took in release 2.2
# load_gain_n   low when clk_smp applies GAIN
# adc_old       what adc_blank took in release 2.2
dict for {name tap} $taps { find_iterm {*}$tap }

# NEW LOGIC
# Each cell is a spare of the given type. A source is a tap, another new
# cell by its role, or a pin of the functional neighbour. The spare picked
# is the free one nearest the cells that it joins. A tap driven by a weak
# cell weighs more, so that its reader stands beside it, and a repeater
# takes the spare nearest the middle of its run.
set cells {
  map_settle   sdfrtp_1 {D map_load CLK {ring CLK} RESET_B {ring RESET_B} SCE {ring SCE}} {}
  cfg_settle   sdfrtp_1 {D cfg_load CLK {cfg CLK} RESET_B {cfg RESET_B} SCE {cfg SCE}} {}
  adc_settle   sdfrtp_1 {D atten_changed CLK {adc CLK} RESET_B {adc RESET_B} SCE {adc SCE}} {}
  map_load     mux2_2   {A0 map_settle A1 write_data_24 S write_gain} {}
  read_nand    nand2_2  {A read_gain B map_settle} {}
  read_and     inv_2    {A read_nand} {}
  read_nor     a21oi_2  {A1 read_byte_3 A2 read_and B1 read_old} {}
  read_or      inv_2    {A read_nor} {}
  reload_nand  nand2_2  {A reload_gain B map_settle} {}
  reload_and   nor2_2   {A reload_nand B reload_idle} {weight {B 8}}
  reload_drive buf_4    {A reload_and} {weight {A 8}}
  reload_nor   nor2_2   {A reload_drive B reload_old} {weight {B 8}}
  reload_or    inv_2    {A reload_nor} {}
  cfg_drive    buf_4    {A cfg_settle} {weight {A 8}}
  cfg_load     mux2_2   {A0 held_data_24 A1 cfg_drive S load_gain_n} {weight {S 8}}
  adc_nand     nand2_2  {A cfg_drive B adc_settle} {weight {B 8}}
  adc_drive    buf_4    {A adc_nand} {weight {A 8}}
  adc_old_n    inv_2    {A adc_old} {weight {A 8}}
  adc_or       nand2_2  {A adc_repeat B adc_old_n} {}
  adc_repeat   buf_4    {A adc_drive} {middle 1}
}
set registers {map_settle u_map.gain_settle cfg_settle u_cfg.gain_settle adc_settle u_adc.blank_settle}
set neighbours [dict create ring $ring_neighbour cfg $cfg_neighbour adc $adc_neighbour]

# Existing register inputs that the new logic drives.
set rewires {
  {u_ring.ring_out_data\[0\]$_DFF_PP0_} D read_or
  {u_map.settings_data\[24\]$_DFFE_PP_} D reload_or
  {u_adc.adc_blank$_DFF_PP0_} D adc_or
}

# SPARES
# A spare is free while every input is on its cluster's tie net and its
# output drives nothing.
proc is_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] all cluster
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+_\d+)(_\d+)?$} [$inst getName] all type]} { continue }
  if {$type eq "conb_1" || ![is_free $inst]} { continue }
  dict lappend free $type $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_of {source} {
  if {[dict exists $::picked $source]} { return [dict get $::picked $source] }
  if {[dict exists $::taps $source]} { return [$::block findInst [lindex [dict get $::taps $source] 0]] }
  if {[llength $source] == 2 && [dict exists $::neighbours [lindex $source 0]]} {
    return [$::block findInst [dict get $::neighbours [lindex $source 0]]]
  }
  return ""
}

# The cells that a role joins, each with its weight: its sources, the new
# cells that read it and the registers that it drives, where they are
# known yet.
proc anchors {role} {
  set found {}
  set weights [expr {[dict exists $::cell_options $role weight] ? [dict get $::cell_options $role weight] : {}}]
  foreach {pin source} [dict get $::cell_pins $role] {
    set cell [cell_of $source]
    set weight [expr {[dict exists $weights $pin] ? [dict get $weights $pin] : 1}]
    if {$cell ne ""} { lappend found [list $cell $weight] }
  }
  foreach {other type pins options} $::cells {
    foreach {pin source} $pins {
      if {$source eq $role && [dict exists $::picked $other]} { lappend found [list [dict get $::picked $other] 1] }
    }
  }
  foreach {cell pin source} $::rewires {
    if {$source eq $role} { lappend found [list [$::block findInst $cell] 1] }
  }
  return $found
}

proc distance {x y point} { return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] }

set cell_pins [dict create]
set cell_options [dict create]
foreach {role type pins options} $cells {
  dict set cell_pins $role $pins
  dict set cell_options $role $options
}
set picked [dict create]
set report {}
foreach {role type pins options} $cells {
  set points {}
  foreach anchor [anchors $role] {
    lassign $anchor cell weight
    lappend points [list {*}[centre $cell] $weight]
  }
  if {[llength $points] == 0} { error "eco: $role joins no placed cell" }
  set middle [dict exists $options middle]
  set best ""
  foreach inst [dict get $free $type] {
    lassign [centre $inst] x y
    set cost 0
    foreach point $points {
      set part [expr {[lindex $point 2] * [distance $x $y $point]}]
      set cost [expr {$middle ? max($cost, $part) : $cost + $part}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
  }
  if {$best eq ""} { error "eco: no free $type left for $role" }
  set inst [lindex $best 1]
  dict set picked $role $inst
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
  lassign [centre $inst] x y
  set far [tcl::mathfunc::max {*}[lmap point $points {distance $x $y $point}]]
  lappend report [format "eco: %-12s %-22s at %8.2f %8.2f, farthest joined cell %6.1f um" $role [$inst getName] \
    [microns $x] [microns $y] [microns $far]]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD pins and the
# buffers and inverters between a Q and the next SCD.
proc next_scan_input {net} {
  set queue [list $net]
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { lappend found $inst; continue }
      if {$pin ne "A"} { continue }
      set names {}
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {POWER GROUND}} { lappend names [[$other getMTerm] getName] }
      }
      if {[lsort $names] in {{A X} {A Y}}} {
        set out [$inst findITerm [lindex [lsort $names] 1]]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  if {[llength $found] > 1} { error "eco: [$net getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set flops {}
  set inst [next_scan_input [$port getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    if {[llength $flops] > 100000} { error "eco: chain $index does not end" }
    set inst [next_scan_input [[$inst findITerm Q] getNet]]
  }
  lappend chains $flops
}
set domains {}
foreach {domain count} $scan_domains { lappend domains {*}[lrepeat $count $domain] }
if {[llength $chains] != [llength $domains]} { error "eco: [llength $chains] chains traced, settings give [llength $domains]" }
foreach flops $chains domain $domains index [lsearch -all $domains *] { lappend report "eco: chain $index $domain [llength $flops] flops" }

# A clk_smp flop joins the nearest chain of the domain's shorter length, a
# different one for each, and clk_ring's flop its one chain. It goes in
# ahead of the chain flop nearest to it.
set scan_items {}
set used_chains {}
foreach {role domain} {map_settle clk_ring cfg_settle clk_smp adc_settle clk_smp} {
  set lengths {}
  foreach flops $chains chain_domain $domains { if {$chain_domain eq $domain} { lappend lengths [llength $flops] } }
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [centre [dict get $picked $role]] x y
  set best ""
  foreach flops $chains chain_domain $domains index [lsearch -all $domains *] {
    if {$chain_domain ne $domain || [llength $flops] != $shortest || $index in $used_chains} { continue }
    foreach flop $flops {
      lassign [centre $flop] fx fy
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $flop $index] }
    }
  }
  if {$best eq ""} { foreach line $report { puts $line }; error "eco: no chain of $shortest flops left for $role" }
  lassign $best distance flop index
  lappend used_chains $index
  set spare [[dict get $picked $role] getName]
  lappend scan_items [list $spare SCD pin [$flop getName] SCD]
  lappend scan_items [list [$flop getName] SCD new [dict get $registers $role]]
  lappend report [format "eco: %-12s joins chain %d of %d flops ahead of %s, %.1f um away" $role $index \
    [llength [lindex $chains $index]] [$flop getName] [microns $distance]]
}

# CONNECTION LIST
# Every named cell must exist before the list is written.
proc net_name {role} {
  if {[dict exists $::registers $role]} { return [dict get $::registers $role] }
  return settle_$role
}

set items {}
foreach {role type pins options} $cells {
  set spare [[dict get $picked $role] getName]
  foreach {pin source} $pins {
    if {[dict exists $cell_pins $source]} {
      lappend items [list $spare $pin new [net_name $source]]
    } elseif {[dict exists $taps $source]} {
      lappend items [list $spare $pin pin {*}[dict get $taps $source]]
    } else {
      lappend items [list $spare $pin pin [dict get $neighbours [lindex $source 0]] [lindex $source 1]]
    }
  }
  set out ""
  foreach mterm [[[dict get $picked $role] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set out [$mterm getName] }
  }
  lappend items [list $spare $out new [net_name $role]]
}
foreach {cell pin source} $rewires { lappend items [list $cell $pin new [net_name $source]] }
lappend items {*}$scan_items

set handle [open $::env(CONNECTIONS_OUT) w]
puts $handle "set connections {"
foreach item $items { puts $handle "  [list $item]" }
puts $handle "}"
close $handle
foreach line $report { puts $line }
puts "eco: [llength $items] connections, [dict size $picked] spares"

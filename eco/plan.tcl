source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(ODB_IN)
source $::env(CONES)

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "plan: no instance $name in the database" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [centre [find_inst $name]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc nearest {names x y} {
  set best ""
  set best_distance 1e18
  foreach name [lsort $names] {
    lassign [centre [find_inst $name]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the scan flops, with
# buffers, delay cells and inverters passed on the way.
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop [$inst getName]]
      } elseif {[regexp {__(buf|bufbuf|clkbuf|bufinv|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} { error "plan: chain $chain forks or breaks after [llength $members] flops: $next" }
    lassign [lindex $next 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} { error "plan: chain $chain ends at $name" }
      break
    }
    lappend members $name
    set net [[[find_inst $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "plan: chain $chain stops at $name, whose Q is open" }
  }
  dict set chains $chain $members
  puts [format "plan: chain %2d %5d flops" $chain [llength $members]]
}

# Clock domain of a chain, from the scan domains in chain order.
set chain_domain {}
dict for {domain count} $scan_domains {
  for {set index 0} {$index < $count} {incr index} { lappend chain_domain $domain }
}

# NEW REGISTERS
# Each new register goes between the registers that feed its cone and those
# that read it. Its clock and reset follow the nearest register that shares
# them in the patched netlist. It joins a shortest chain of its domain, before
# the flop of those chains nearest to it, so that a domain's chains still
# differ by one flop at most.
set lengths [dict create]
dict for {chain members} $chains { dict set lengths $chain [llength $members] }
set plan {}
foreach entry $eco_added {
  lassign $entry name master connections follow inputs readers
  lassign [mean_place $inputs] input_x input_y
  lassign [mean_place $readers] reader_x reader_y
  set x [expr {round(($input_x + $reader_x) / 2)}]
  set y [expr {round(($input_y + $reader_y) / 2)}]

  set pins {}
  dict for {pin siblings} $follow {
    dict set pins $pin [nearest $siblings $x $y]
  }
  set clock_sibling [find_inst [dict get $pins CLK]]
  set domain ""
  dict for {chain members} $chains {
    if {[lsearch -exact $members [$clock_sibling getName]] >= 0} { set domain [lindex $chain_domain $chain] }
  }
  if {$domain eq ""} { error "plan: [$clock_sibling getName] is in no chain" }

  set shortest 1e9
  dict for {chain members} $chains {
    if {[lindex $chain_domain $chain] eq $domain} { set shortest [expr {min($shortest, [dict get $lengths $chain])}] }
  }
  set candidates {}
  dict for {chain members} $chains {
    if {[lindex $chain_domain $chain] eq $domain && [dict get $lengths $chain] == $shortest} { lappend candidates $chain }
  }
  set best ""
  set best_distance 1e18
  foreach chain $candidates {
    foreach member [lrange [dict get $chains $chain] 1 end] {
      lassign [centre [find_inst $member]] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $member]
        set best_distance $distance
      }
    }
  }
  lassign $best chain before
  dict incr lengths $chain
  lappend plan [list $name [list $x $y] $pins $chain $before]
  puts [format "plan: %-40s at %7.1f %7.1f um, chain %2d (%s, now %d flops) before %s" \
    $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $chain $domain [dict get $lengths $chain] $before]
}

dict for {chain members} $chains {
  set domain [lindex $chain_domain $chain]
  lappend by_domain($domain) [dict get $lengths $chain]
}
foreach domain [lsort [array names by_domain]] {
  set spread [expr {[tcl::mathfunc::max {*}$by_domain($domain)] - [tcl::mathfunc::min {*}$by_domain($domain)]}]
  puts "plan: $domain chains [join [lsort -integer -unique $by_domain($domain)] { or }] flops, spread $spread"
  if {$spread > 1} { error "plan: the $domain chains would differ by $spread flops" }
}

set handle [open $::env(PLAN_OUT) w]
puts $handle "# generated by eco/plan.tcl from $::env(ODB_IN)"
puts $handle "set eco_plan {"
foreach item $plan { puts $handle "  [list $item]" }
puts $handle "}"
close $handle

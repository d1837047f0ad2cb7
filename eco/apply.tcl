# CONE COPY
# Applies the cones of eco/registers.py and the plan of eco/plan.tcl to the
# loaded database: new nets and cells, the new registers stitched into their
# chains, the changed registers moved onto their new data nets, and the gates
# that no longer drive anything swept. Gate and net names of the patched
# netlist mean nothing here, so each copied gate is named eco_ and its old
# number.

proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "eco: no master $name" }
  return $found
}

# A net that enters the cones, found by what drives it.
proc boundary_net {net} {
  if {![dict exists $::eco_boundary $net]} { error "eco: net $net is neither in nor at the edge of the cones" }
  lassign [dict get $::eco_boundary $net] kind name pin
  switch $kind {
    register - cell { return [pin_net [find_inst $name] $pin] }
    macro { return [pin_net [find_inst $name] $pin] }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    constant {
      set tie eco_tie_$name
      if {[$::block findInst $tie] eq "NULL"} {
        set inst [odb::dbInst_create $::block [master sky130_fd_sc_hd__conb_1] $tie]
        lappend ::eco_new $tie
        set tie_net [odb::dbNet_create $::block $tie]
        [$inst findITerm [expr {$name ? "HI" : "LO"}]] connect $tie_net
      }
      return [$::block findNet $tie]
    }
  }
  error "eco: net $net enters the cones from a $kind"
}

proc cone_net {net} {
  if {[string match eco_net_* $net]} {
    set found [$::block findNet $net]
    if {$found eq "NULL"} { error "eco: net $net was not made" }
    return $found
  }
  return [boundary_net $net]
}

# A load that counts: an input pin other than an antenna diode, or a port.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [has_loads $net]} { return 0 }
  }
  return [expr {$outputs > 0}]
}

# Gates behind a net without loads go, then the gates behind theirs.
proc sweep {nets} {
  set removed {}
  set names [lmap net $nets {$net getName}]
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [has_loads $net] || [$net isSpecial]} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
      }
    }
    if {$driver eq "" || ![sweepable $driver]} {
      if {$driver eq "" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    lappend names {*}$inputs
  }
  return $removed
}

proc apply_patch {} {
  set ::eco_new {}

  # nets inside the cones
  dict for {net driver} $::eco_drivers {
    if {[$::block findNet $net] ne "NULL"} { error "eco: net $net is already in the database" }
    odb::dbNet_create $::block $net
  }

  # copied gates
  foreach entry $::eco_cells {
    lassign $entry name cell connections
    set new_name eco[string trimright $name _]
    if {[$::block findInst $new_name] ne "NULL"} { error "eco: instance $new_name is already in the database" }
    set inst [odb::dbInst_create $::block [master $cell] $new_name]
    lappend ::eco_new $new_name
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
      $iterm connect [cone_net $net]
    }
  }

  # new registers, as scan flops on the nets of their neighbours
  foreach entry $::eco_added {
    lassign $entry name cell connections
    set item [lsearch -inline -index 0 -exact $::eco_plan $name]
    if {$item eq ""} { error "eco: the plan has no place for $name" }
    lassign $item - location siblings chain before
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $cell -> type drive] || ![dict exists $::scan_twins $type]} {
      error "eco: no scan twin for $cell"
    }
    set inst [odb::dbInst_create $::block [master sky130_fd_sc_hd__[dict get $::scan_twins $type]_$drive] [escaped $name]]
    lappend ::eco_new [$inst getName]
    foreach {pin net} $connections { [$inst findITerm $pin] connect [cone_net $net] }
    dict for {pin sibling} $siblings { [$inst findITerm $pin] connect [pin_net [find_inst $sibling] $pin] }
    [$inst findITerm SCE] connect [pin_net [find_inst [dict get $siblings CLK]] SCE]
    set next [find_inst $before]
    set chain_net [pin_net $next SCD]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [pin_net $inst Q]
    [$inst findITerm SCD] connect $chain_net
    $inst setLocation {*}$location
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) in chain $chain before $before"
  }

  # changed registers take their new data
  set old_nets {}
  foreach entry $::eco_changed {
    lassign $entry name net
    set inst [find_inst $name]
    set data [$inst findITerm D]
    lappend old_nets [$data getNet]
    $data disconnect
    $data connect [cone_net $net]
  }
  set removed [sweep $old_nets]
  puts "eco: [llength $::eco_new] cells added, [llength $removed] removed, [llength $::eco_changed] registers take new data"
  return $removed
}

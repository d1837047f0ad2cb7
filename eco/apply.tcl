# Applies a connection list to the database in ::block. Each item is
#   {INSTANCE PIN net NET}        the pin joins an existing net by name
#   {INSTANCE PIN pin CELL CPIN}  the pin joins the net on CELL's pin CPIN
#   {INSTANCE PIN new NET}        the pin joins a net of the change
# Every source is looked up before any pin moves, so a pin that the list
# moves can still name the net that it had. Returns the names of the nets
# whose pins changed.
proc find_iterm {cell pin} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} { error "eco: no cell $cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
  return $iterm
}

proc apply_connections {items} {
  set targets {}
  foreach item $items {
    lassign $item cell pin kind first second
    switch -- $kind {
      net {
        set net [$::block findNet $first]
        if {$net eq "NULL"} { error "eco: no net $first" }
      }
      pin {
        set net [[find_iterm $first $second] getNet]
        if {$net eq "NULL"} { error "eco: $first/$second is on no net" }
      }
      new {
        set net [$::block findNet $first]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $first] }
      }
      default { error "eco: unknown source $kind in {$item}" }
    }
    lappend targets [list [find_iterm $cell $pin] $net]
  }

  # Spares and their tie nets are dont_touch, which the database enforces
  # on every connection. The mark is lifted for the move and set again.
  set changed [dict create]
  foreach target $targets {
    lassign $target iterm net
    set old [$iterm getNet]
    if {$old eq $net} { continue }
    set marked {}
    foreach object [list [$iterm getInst] $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend marked $object }
    }
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    foreach object $marked { $object setDoNotTouch 1 }
  }
  return [dict keys $changed]
}

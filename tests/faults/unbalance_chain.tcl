source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(ODB_IN)

# SCAN SUCCESSOR
# The flop whose SCD pin a net reaches, through buffers and inverters.
proc next_flop {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        lappend queue [$output getNet]
      }
    }
  }
  return ""
}

# THREE FLOPS OUT OF CHAIN 0
# A flop whose Q net reaches the next flop's SCD pin directly is bypassed:
# the next flop takes its scan input, and its own SCD pin is left open.
# Chain 0 of clk_smp then holds three flops fewer than before, and the
# ECO's two clk_smp registers cannot bring the domain's spread back to one.
set block [ord::get_db_block]
set flop [next_flop [[$block findBTerm "scan_in\[0\]"] getNet]]
set removed 0
set visited 0
while {$removed < 3 && $flop ne "" && $visited < 2000} {
  incr visited
  set output_net [[$flop findITerm Q] getNet]
  set next ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
  }
  if {$next ne ""} {
    set scan_input [$flop findITerm SCD]
    set input_net [$scan_input getNet]
    $scan_input disconnect
    $next disconnect
    $next connect $input_net
    incr removed
    puts "unbalance_chain: [$flop getName] taken out of chain 0"
    set flop [$next getInst]
  } else {
    set flop [next_flop $output_net]
  }
}
if {$removed != 3} { error "unbalance_chain: took $removed flops out of chain 0 after $visited" }

write_db $::env(ODB_OUT)

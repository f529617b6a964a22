# The second stage of a synchronizer is the one flop whose D the first stage's QN
# reaches, through inverters and buffers only.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(INV|BUF)} $master]} {
          lappend next [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "scan: the first stage [$first getName] reaches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

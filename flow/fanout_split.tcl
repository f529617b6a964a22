# high-fanout nets
# A signal net of more than 32 loads behind a buffer or an inverter is split by place into
# groups of at most 24 loads, each group after the first on a copy of that driver at its
# centre, fed from the same input, so every load keeps its polarity.
# Run r21 routed a 90-load net of the disparity engine, 19 by 11 um, as a chain whose
# far pins read 335 ps of slew at the fast corner (limit 320), where the placement
# estimate read about 160 ps. In the release run of 54576b8 a BUFx10 net of 41 loads
# over 25 by 30 um took 133 um of wire and read 334 ps at the fast corner, after the
# ECO had swapped its driver to SLVT, so the bounds were halved.
set fanout_limit 32
set group_limit 24
set split_nets 0
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list $iterm {*}[centre_of $iterm]] : [continue]}}]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set count [expr {([llength $loads] + $group_limit - 1) / $group_limit}]
  set size [expr {([llength $loads] + $count - 1) / $count}]
  set original [$driver getInst]
  for {set group 1} {$group < $count} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$original getMaster] fanout_split_$copies]
    set copy_net [odb::dbNet_create $block fanout_split_net_$copies]
    [$copy findITerm A] connect [[$original findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach member $members {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $copy_net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split_nets
}
puts "fanout_split: $split_nets nets over $fanout_limit loads split by $copies buffer copies"

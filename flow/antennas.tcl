# The reset trees are dont_touch against repair, and a diode can't join such a net
# (ODB-0373), so they are released for the antenna repair alone.
proc repair_antennas_on_all_nets {args} {
  set held [get_nets -quiet reset_tree*]
  if {$held ne {}} {
    unset_dont_touch $held
  }
  repair_antennas {*}$args
  if {$held ne {}} {
    set_dont_touch $held
  }
}

# ECO c edit list, section end marker

# Find the drain's registers
set nodes_left {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend nodes_left [register_inst "u_drain.nodes_left\[$bit\]"]
}
set markers {}
foreach entry {0 1} {
  lappend markers [register_inst "u_drain.out_user\[$entry\]\[1\]"]
}

# Find each entry's old next-state terms
# The base loads 0, so synthesis left one AND of three terms on D: the register's own value
# (an inverter of its QN), the reset term that both entries share, and the entry's hold term, which
# is an inverter of its load term.
set entries {}
foreach marker $markers {
  set gate [driver_inst [pin_net $marker D]]
  if {![regexp {^AND3} [[$gate getMaster] getName]]} {
    fail "D of [$marker getName] comes from [[$gate getMaster] getName], not an AND3"
  }
  set state_pin {}
  set others {}
  foreach pin {A B C} {
    set net [pin_net $gate $pin]
    set driver [driver_inst $net]
    if {[is_inverter $driver] && [pin_net $driver A] == [pin_net $marker QN]} {
      set state_pin $pin
    } else {
      lappend others $pin
    }
  }
  if {$state_pin == {} || [llength $others] != 2} {
    fail "no own-value term found on the D gate of [$marker getName]"
  }
  lappend entries [list $gate $state_pin $others]
}
set shared {}
lassign [lindex $entries 0] gate_0 state_pin_0 others_0
lassign [lindex $entries 1] gate_1 state_pin_1 others_1
foreach pin_0 $others_0 {
  foreach pin_1 $others_1 {
    if {[pin_net $gate_0 $pin_0] == [pin_net $gate_1 $pin_1]} {
      lappend shared [list $pin_0 $pin_1]
    }
  }
}
if {[llength $shared] != 1} {
  fail "[llength $shared] terms shared by both entries, where the reset term alone should be"
}
set not_reset [pin_net $gate_0 [lindex $shared 0 0]]
set terms {}
foreach entry $entries reset_pin [lindex $shared 0] {
  lassign $entry gate state_pin others
  set hold_pin [lsearch -inline -not -exact $others $reset_pin]
  set hold [pin_net $gate $hold_pin]
  set inverter [driver_inst $hold]
  if {![is_inverter $inverter]} {
    fail "the hold term [$hold getName] comes from [[$inverter getMaster] getName], not an inverter"
  }
  lappend terms [list $gate $state_pin [pin_net $gate $state_pin] $hold_pin $hold [pin_net $inverter A]]
}

proc count_bit {bit} {
  return [list net [pin_net [lindex $::nodes_left $bit] QN]]
}

# Gates
# QN of each counter bit is its inverse, so the last node (nodes_left == 1) is QN[8:1] all high and
# QN[0] low. The decode stands by the counter, since it has most of a cycle, and a buffer drives the
# flag to the drain's output buffer. There a spare AO22 makes each entry's next value,
#   next = (state & hold) | (load & last_node),
# which the entry's AND3 takes in place of its state term, and the hold term's pin takes the reset
# term again. The reset term, which arrives late from its tree, keeps its one gate to D.
set by_counter $nodes_left
set eco_gates [list \
  [list upper_12 nand [list [list A [count_bit 1]] [list B [count_bit 2]]] $by_counter] \
  [list upper_34 nand [list [list A [count_bit 3]] [list B [count_bit 4]]] $by_counter] \
  [list upper_56 nand [list [list A [count_bit 5]] [list B [count_bit 6]]] $by_counter] \
  [list upper_78 nand [list [list A [count_bit 7]] [list B [count_bit 8]]] $by_counter] \
  [list upper_low nor [list {A {gate upper_12}} {B {gate upper_34}}] $by_counter] \
  [list upper_high nor [list {A {gate upper_56}} {B {gate upper_78}}] $by_counter] \
  [list upper_any nand [list {A {gate upper_low}} {B {gate upper_high}}] $by_counter] \
  [list last_node nor [list {A {gate upper_any}} [list B [count_bit 0]]] $by_counter] \
  [list last_drive buffer [list {A {gate last_node}}] $by_counter] \
]
set eco_connections {}
foreach term $terms entry {0 1} marker $markers {
  lassign $term gate state_pin state hold_pin hold load
  lappend eco_gates [list next_$entry ao [list [list A1 [list net $state]] [list A2 [list net $hold]] \
    [list B1 [list net $load]] {B2 {gate last_drive}}] [list $marker]]
  lappend eco_connections [list $gate $state_pin [list gate next_$entry]] \
    [list $gate $hold_pin [list net $not_reset]]
}
set eco_endpoints $markers

# the number of timing edges that leave a port; an input without any reaches no endpoint, yet reads a
# slack against a required time of 0
proc fanout {port} {
  set count 0
  foreach vertex [[sta::get_port_pin $port] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr count
    }
    $edges finish
  }
  return $count
}

# Nets that the ECO routes again go first and give way last, each held to the length in um that the
# stage gives in reroute_bounds.
foreach {name bound} $::reroute_bounds {
  set_net_routing -max_length $bound [get_nets $name]
}

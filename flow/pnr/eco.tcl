# Shared by the ECO stage's two sessions.

# The timing network's net for a database net, whose name keeps the database's escapes.
proc sta_net {db_net} {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1 || [sta::sta_to_db_net $net] ne $db_net} {
    error "ECO: no single timing net for [$db_net getName]"
  }
  return $net
}

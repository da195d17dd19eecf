# The router's own mending of the markers that the detailed route left, for a
# level that asks for it
if {[info exists ::env(ROUTE_FINISH)] && $::env(ROUTE_FINISH) ne "" && $::env(ROUTE_FINISH)} {
  puts "route: [finish_route] markers left after mending"
}

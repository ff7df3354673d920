# port nets named after their ports
# a port buffer's inner net keeps the port's name when the buffer is added, and the netlist writer
# then takes that net for the port itself, so the buffer drives the port from both sides. the inner
# net takes a name of its own and the port's net the port's name. flow/post_global_route.tcl sources
# it after the port buffers.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set inner_net [$block findNet [$bterm getName]]
  if {$port_net eq "NULL" || $inner_net eq "NULL" || $inner_net eq $port_net} {
    continue
  }
  $inner_net rename "[$port_net getName]_core"
  $port_net rename [$bterm getName]
  incr renamed
}
utl::info FLW 956 "$renamed port nets renamed after their ports"

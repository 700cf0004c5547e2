# global route of a level's routed-globally database again with the full track capacity of every layer,
# so that its overflow counts against the real tracks rather than against those left by the adjustments
read_db $::env(REAL_DB)
set_routing_layers -signal met1-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -allow_congestion -verbose -congestion_report_file $::env(REAL_REPORT)

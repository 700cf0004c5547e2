# one mode's constraints as read on a routed level, for the hand-off; the tree is built, so each port
# budget counts from the register clock pin at the mean clock arrival
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)

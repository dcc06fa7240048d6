# ============================================================================
# corners.tcl  --  Slow and fast corners of the top's back end
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Each corner takes the partition's view of the same corner
define_corners slow fast
foreach lib $::env(NILGIRI_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(PARTITION_SLOW_LIB)
foreach lib $::env(NILGIRI_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(PARTITION_FAST_LIB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

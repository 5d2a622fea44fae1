# Liberty by corner

# Stages up to detailed placement time the slow corner alone. Later stages set
# fast_corner first, so that hold is timed and repaired at FF as well. The
# hold ECO sets fast_corner_alone, to time FF in a session of its own.
if {[info exists fast_corner_alone] && $fast_corner_alone} {
  foreach lib $::env(LIBS_FAST) {
    read_liberty $lib
  }
} elseif {[info exists fast_corner] && $fast_corner} {
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
}

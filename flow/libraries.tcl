# Slow-corner libraries

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}

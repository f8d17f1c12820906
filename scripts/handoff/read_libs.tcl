# Each Liberty view read back, so that one OpenSTA cannot parse stops the session
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
  puts "read_libs: $lib read"
}

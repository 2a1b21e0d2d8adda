# Libraries and constraints

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Slow and fast corners, memories in both
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Any warning while the constraints are read (a name that matches nothing, an empty list) stops the run
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  tee -quiet -variable messages "read_sdc $sdc"
  puts $messages
  set warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $messages]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings or errors in $::env(SDC_FILE)"
  }
  source $::env(SET_RC_TCL)
}

# Timing setup must be clean: every endpoint constrained, every port with a delay, no loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "constraints: check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}

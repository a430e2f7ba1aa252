# Reads the SDC and stops on any warning, so a name that matches nothing or a
# path left unconstrained fails the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$code} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings] > 0} {
    error "$sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean with $sdc"
  }
}

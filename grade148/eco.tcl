# ==============================================================================
# eco.tcl    Timing and rule repair of the 148.5 MHz grade
# ==============================================================================
# The released ECO stage (flow/eco.tcl). A setup miss that it cannot repair
# is reported and left to sign-off's timing check, so that the grade's planted
# fault of the released RAM clock lead reaches sign-off. Any other fault it
# leaves, and a setup miss together with one, still stops the stage.

if {[catch {source flow/eco.tcl} message]} {
  if {![regexp {^the ECO leaves:\nsetup misses by -?[0-9.]+ ns$} $message]} {
    error $message
  }
  puts "ECO stage: [string map {\n " "} $message], left to sign-off's timing check"
}

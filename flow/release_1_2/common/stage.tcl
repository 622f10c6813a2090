# ---------------------------------------------------------------------------
# stage.tcl    Release 1.2: stage procedures with the release's own steps
# ---------------------------------------------------------------------------

source flow/common/stage.tcl

# A hook point runs the tool's own step, then the release's step of the same
# name from the folder that the settings give, so that the released stage
# scripts carry the 1.2 levers unchanged.
proc run_hook {point} {
  global release
  foreach hook [list $::env(FLOW_HOOKS)/$point.tcl $release(steps)/$point.tcl] {
    if {[file exists $hook]} {
      puts "hook: $hook"
      uplevel #0 [list source $hook]
    }
  }
}

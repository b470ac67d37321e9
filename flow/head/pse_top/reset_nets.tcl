# the relay's output and its loads' outputs, where the destination reset leaves through the test-mode
# multiplexer
proc reset_nets {relay} {
  set output [[$relay findITerm Q] getNet]
  set candidates [list $output]
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend candidates [$pin getNet]
        }
      }
    }
  }
  return $candidates
}

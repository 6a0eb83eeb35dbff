# Queue state read selects

# Find the first level of the wide muxes that read one queue's state out of all of them
# Each of these cells takes two or more inputs straight from the queue state's registers.
proc read_select_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set state_inputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [[$driver getMaster] isSequential] && [string match u_queue_state.* [$driver getName]]} {
          incr state_inputs
        }
      }
    }
    if {$state_inputs >= 2} {
      lappend cells $inst
    }
  }
  return $cells
}

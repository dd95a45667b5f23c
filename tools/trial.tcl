# Trials on a loaded design, in the layout tool's own commands

# The clock ECO judges some changes on the routed and extracted wires and takes back those that
# lose. Routing a change back does not give the old wires again, so the layout tool's own trials
# keep the design as it was.

# open_trial: remember the design, its wiring and parasitics
proc open_trial {} {
  begin_trial
}

# keep_trial: keep what was done since open_trial
proc keep_trial {} {
  end_trial -keep
}

# undo_trial: return to the design, wiring and parasitics of open_trial
proc undo_trial {} {
  end_trial -undo
}

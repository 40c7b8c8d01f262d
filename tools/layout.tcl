# Layout tool hooks

# Setup repair options by scope
# The flow names how far setup repair may reach: every path, or the failing paths alone.
proc setup_repair_scope_options {scope} {
  switch -- $scope {
    all { return {} }
    failing { return {-few_cells} }
    default { error "setup repair scope is all or failing, not $scope" }
  }
}

# Trial edits
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

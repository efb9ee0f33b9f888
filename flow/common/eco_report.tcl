# Timing and design rule summary of the repair stage's sessions
proc report_state { label } {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Print the slew limit in force and the worst slew against it
  # The worst pin's limit is the tighter of the stage's and its Liberty
  # limit; the timer gives both figures in ps.
  set limit [sta::max_slew_check_limit]
  set slack [sta::max_slew_check_slack]
  puts [format "ECO slew limit %s ps on the design: worst slew %.1f ps against %.1f ps, slack %.1f ps, %d pins over" \
    $::env(ECO_SLEW_LIMIT) [expr { $limit - $slack }] $limit $slack [sta::max_slew_violation_count]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Deliberately bad parasitics: every 50th net of a SPEF left out

set input [open $::env(CASE_INPUT)]
set output [open $::env(CASE_OUTPUT) w]
set nets 0
set dropped 0
set skipping 0
while { [gets $input line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    incr nets
    set skipping [expr { $nets % 50 == 0 }]
    incr dropped $skipping
  }
  if { !$skipping } {
    puts $output $line
  }
  if { $skipping && [string trim $line] eq "*END" } {
    set skipping 0
  }
}
close $input
close $output
puts "Left out $dropped of $nets nets"

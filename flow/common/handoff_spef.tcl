# Hand-off parasitics

set design $::env(DESIGN_NAME)
set output_dir $::env(HANDOFF_DIR)
file mkdir $output_dir
read_db $::env(HANDOFF_ODB)

# Find the models in the extraction rules
set rules_in [open $::env(RCX_RULES)]
set matches [regexp -all -inline -line {^DensityModel (\d+)} [read $rules_in]]
close $rules_in
set models [lsort -unique -integer [lmap {match index} $matches { set index }]]
puts "Extraction rules [file tail $::env(RCX_RULES)]: models $models"

# Group the corners by model
# HANDOFF_RC_MODELS maps each corner to a model of the rules file. The ASAP7
# rules hold one model, so every corner gets the same extraction and the
# corners differ only in their Liberty.
set corners_of [dict create]
foreach {corner model} $::env(HANDOFF_RC_MODELS) {
  if { $model ni $models } {
    puts "Error: corner $corner asks for model $model, which the rules file lacks"
    exit 1
  }
  dict lappend corners_of $model $corner
}

# Extract once for each model and write each corner's file
dict for {model corners} $corners_of {
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $corners {
    set file $output_dir/${design}_$corner.spef
    write_spef $file
    puts "Parasitics of corner $corner (model $model) written to $file"
  }
}
file delete $design.totCap

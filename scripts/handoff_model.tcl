# Liberty timing model of the block in one mode at one corner
# Environment: LIBRARY, LIBERTY, MACRO_LIBS, DATABASE, SPEF, SDC, MODEL_SDC, WRITER_SETTINGS, OUT
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Constraints without port drivers
# The model would count an input's driving cell into every arc, and the driver names a cell of the slow library,
# so the set_driving_cell lines are left out.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "handoff_model: $::env(SDC) sets no driving cell, so the port environment is not the one expected"
}
set handle [open $::env(MODEL_SDC) w]
puts $handle [join $kept \n]
close $handle
read_sdc $::env(MODEL_SDC)

# Writer settings, kept with the tool
source $::env(WRITER_SETTINGS)

write_timing_model -library_name $::env(LIBRARY) -cell_name isere_bam $::env(OUT)
puts "handoff_model: wrote $::env(OUT)"

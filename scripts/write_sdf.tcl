# Delays of the routed layout at one corner, for a delay-annotated simulation
# Environment: SDF_DEF, SDF_SPEF, LIBERTY, TECH_LEF, CELL_LEF, MACRO_LEFS, MACRO_LIBS, SDF_OUT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(SDF_DEF)

# Port drivers and loads
# No mode is read, because case analysis would leave the arcs of the idle clock source without delays. The
# on-chip variation derates are taken off again, so that the file holds the corner's own delays.
source constraints/environment.sdc
unset_timing_derate

# Parasitics
utl::teeStringBegin
read_spef $::env(SDF_SPEF)
set messages [utl::teeStringEnd]
if {[string match *WARNING* $messages] || [string match *ERROR* $messages]} {
  error "write_sdf: messages while reading $::env(SDF_SPEF)"
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

write_sdf -digits 4 -no_timestamp $::env(SDF_OUT)

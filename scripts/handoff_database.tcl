# Netlists of the final database, with and without supply pins, and the place-and-route tool's own abstract, whose
# antenna figures the block's LEF takes over
# Environment: LIBERTY, MACRO_LIBS, DATABASE, NETLIST, POWER_NETLIST, ABSTRACT
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Fill and tap cells hold no logic, so neither netlist lists them, as in the flow's own netlist.
set physical {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST)

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

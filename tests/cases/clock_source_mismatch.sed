# Moves the B side's clock gate of a DEF 0.5 mm west of the pins, which the clock report must refuse
s/\(u_clocking\.u_gate_b\.u_cell sky130_fd_sc_hd__dlclkp_[0-9]* + [A-Z]* \)( [0-9]* [0-9]* )/\1( 170660 1436160 )/

# Signal wires
# Extraction refuses a routed layout with a moved cell (its wires open), so the signal routing goes and the report
# falls back to wires estimated from placement.
/^NETS /,/^END NETS/{
  /^ *\(+ ROUTED\|NEW\) .*;\s*$/c\      ;
  /^ *\(+ ROUTED\|NEW\) /d
}

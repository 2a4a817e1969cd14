# Moves a second pin of _41059_ onto a new net of the change in the changed DEF, which the spare check must refuse
/^NETS /,/^END NETS/{
  s/ ( _41059_ A2 )//
  s/^\( *- eco_clear_turn_error_n\) /\1 ( _41059_ A2 ) /
}

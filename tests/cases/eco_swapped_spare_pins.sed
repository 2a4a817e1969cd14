# Swaps the A1 and B1 pins of a used spare (spare_tracking_3) in the changed DEF, which the spare check must refuse
/^NETS /,/^END NETS/{
  s/ ( spare_tracking_3 A1 )/ ( spare_tracking_3 SWAPPED )/
  s/ ( spare_tracking_3 B1 )/ ( spare_tracking_3 A1 )/
  s/ ( spare_tracking_3 SWAPPED )/ ( spare_tracking_3 B1 )/
}

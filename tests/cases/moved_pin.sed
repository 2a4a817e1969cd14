# Moves tdc_code[300] along the notch's east edge in the block's LEF, which the hand-off check must refuse
/^  PIN tdc_code\[300\]$/,/^  END tdc_code\[300\]$/s/RECT .*/RECT 729.5 480.01 730.5 480.31 ;/

# Gives the sample bus rate B's 9.0 ns budget in a rate_a hand-off SDC of either grade, which the hand-off check must
# refuse
/get_ports {adc_data\[\*\] adc_turn}/s/-max [0-9.]* /-max 9.0 /

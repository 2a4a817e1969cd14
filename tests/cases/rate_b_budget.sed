# Gives the sample bus rate B's 9.0 ns budget in the rate_a hand-off SDC, which the hand-off check must refuse
/get_ports {adc_data\[\*\] adc_turn}/s/-max 6\.0 /-max 9.0 /

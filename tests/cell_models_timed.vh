// Kit cell models with their specify blocks, for delay-annotated simulation
`define UNIT_DELAY

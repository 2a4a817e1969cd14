# Turns the first SRAM of a placed DEF by 90 degrees, which the floorplan check must refuse
0,/sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED/s/\(sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( [0-9]* [0-9]* )\) F\?[NS] ;/\1 E ;/

# The driver of at_time[1] moved onto at_time[0], so that one output port has two drivers and the other none
s/^\(    \.[XY]\)(at_time\[1\])/\1(at_time[0])/

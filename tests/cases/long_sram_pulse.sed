# Raises the memory's minimum pulse width on both clock pins from 0.978 ns to half the 75 MHz period
s/values("0\.978")/values("6.667")/

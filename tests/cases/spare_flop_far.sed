# Moves one spare flop of a DEF into the notch, at least 429 um from every cell of the block, which the spare clock
# check must refuse
/^COMPONENTS /,/^END COMPONENTS/s/^\( *- spare_front2_12 .*+ PLACED ( \)[0-9]* [0-9]*\( ) \)/\1300000 300000\2/

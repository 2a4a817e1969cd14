# Moves the tie cell of the regs group to x = 10 um in a changed DEF, which the spare check must refuse
/^COMPONENTS /,/^END COMPONENTS/s/^\( *- spare_regs_tie [^ ]* + PLACED ( \)[0-9]* /\110000 /

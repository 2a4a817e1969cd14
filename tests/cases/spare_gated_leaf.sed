# Gives the first table leaf of a DEF, which a clock gate drives, a name of the front-end leaves, which the spare
# clock check must refuse
/^NETS /,/^END NETS/{
  0,/^ *- clock_table_leaf_[0-9]* (/s//    - clock_front_leaf_gated (/
}

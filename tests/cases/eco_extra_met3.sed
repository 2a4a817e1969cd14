# Deliberate bad input: the changed layout's DEF gains one met3 wire on the new flop's output net,
# a layer that the change must leave as it is. Planted in the DEF, so that the GDS made from it carries
# the shape however make decides to rebuild the stream-out.
/^    - eco_saturated (/{
n
a\
      NEW met3 ( 624450 960000 ) ( * 962000 )
}

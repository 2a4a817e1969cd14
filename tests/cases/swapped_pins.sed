# The data and scan data pins of one arrival-time flop swapped, so that it captures its chain neighbour in function
/\\g_channel\[2\]\.u_channel\.u_combiner\.at_time\[5\]\$/,/);/{
s/\.D(/.SWAP(/
s/\.SCD(/.D(/
s/\.SWAP(/.SCD(/
}

# Reset clears the last-cycle registers, so a reset that cuts a port's extra edge leaves the port in its access
s/write_last_q <= 1'b1;/write_last_q <= 1'b0;/
s/read_last_q <= 1'b1;/read_last_q <= 1'b0;/

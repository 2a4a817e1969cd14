# One bit of tdc_corr with its reset tied off, so that it holds an unknown value through the correction loop
/\\u_tracking\.tdc_corr\[0\]\$/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/

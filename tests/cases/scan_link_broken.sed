# One scan flop with its scan enable tied low, so that its chain loses a link
/\\u_tracking\.tdc_corr\[0\]\$/,/);/s/\.SCE([^)]*)/.SCE(1'b0)/

# Settings of the timing model writer for the hand-off Liberty models, and of the flat sessions that check them

# Inputs of one gate that carry one signal are timed one by one, as sign-off's timer and the chip's time them. With
# the default of 1 the writer added 97 to 99 ps at ss to the rising arcs of the 34 readout outputs that it marks
# behind_joint_inputs, which sign-off's timer does not show on the layout. The flat sessions of make check-handoff
# take the same setting: under the default, flat timing read rd_last's earliest rising arrival at ss 77 ps earlier
# than sign-off's timer does on the same layout and parasitics (run 127).
set_joint_inputs 0

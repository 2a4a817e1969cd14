# Settings of the timing model writer for the hand-off Liberty models

# Inputs of one gate that carry one signal are timed one by one, as sign-off's timer and the chip's time them. With
# the default of 1 the writer added 97 to 99 ps at ss to the rising arcs of the 34 readout outputs that it marks
# behind_joint_inputs, which flat timing under either setting and sign-off's timer do not show on the layout.
set_joint_inputs 0

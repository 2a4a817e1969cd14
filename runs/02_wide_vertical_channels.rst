Run 02: 45 um vertical channels
===============================

Change
------

The two vertical channels take their width from the east strip: 45 um each, leaving the east strip one halo and
3 um. They hold no rows (the tap step drops row pieces shorter than a channel) and stay hard placement blockages, so
they carry only the loops and end pins. The east pins moved to the mouths of the horizontal channels, since the
strip no longer has room to turn them. Rows 2 and 3 are mirrored (MX), so that every macro's port 1 data faces an
inner channel. The macros keep their supply strips on the short ends.

Result
------

=========================  ===============  ===============
Figure                     Run 01           Run 02
=========================  ===============  ===============
Die over capacity          20.5%            18.5%
Total overflow             81,433           77,372
Horizontal / vertical      49,359 / 15,120  45,315 / 16,496
Worst setup slack, rate_a  -0.20            -2.68
Utilization                45.7%            46.1%
=========================  ===============  ===============

Little changed, because the cause that dominates was untouched. The placer again filled every channel segment to
about 60% with front-end logic, and the east strip's logic (drain, output registers) moved into the channels as
well. The wires between these strays then crossed from channel to channel through the vertical channel between
columns 2 and 3 and over the macros, so vertical overflow did not fall either. It fell to 3,225 once run 03 kept the
strays out. The worse slack comes from front-end registers placed far east.

Not checked
-----------

The at_time and readout pins moved from an even spread over each half of the east edge to the channel mouths. The
integration notes still describe the old spread.

Runs 21 to 29: arrangements kept out of the flow
================================================

Each run changed one thing on a flow of runs 17 to 20 or 33 and used the same netlist, seed 1 unless a second figure
is given for seed 2. Run 17 (6.1%, 28,088) is the reference for runs 21 to 25, run 19 (4.5%, 19,293, seed 2 17,028)
for runs 26 to 28, run 20 for run 29 and run 33 for run 34.

======  ===================================================================  ===========================  ===========
Run     Change                                                               Overflow                     WNS rate_a
======  ===================================================================  ===========================  ===========
21      run 18's pairing and read registers, no drain block, cap lifted      12.6%, 51,398                1.29
        where a read edge meets a channel
22      as 21 with rows MX, R0, R0, so that write edges face each other,     13.2%, 58,373                0.84
        cap lifted where a write edge meets a channel
23      as 21, each bit of a pair's write data held midway between its       9.2%, 44,963                 0.79
        two read registers
24      as 18, write data of the two east pairs held as 8 by 4 blocks at     7.9%, 38,464                 -1.01
        their read registers, cap lifted around them
25      as 18, cap lifted over the segment of channel 3's pair               6.8%, 31,314                 0.18
26      as 19, drain not held                                                5.0%, 21,617 (25,939)        0.88
27      as 19, the bank pairing of run 13                                    4.8%, 21,098 (20,641)        1.25
28      as 19, every east pin at the two inner mouths, outer channels 0.11   5.5%, 24,911 (19,755)        1.27
        and inner 0.39 of the spare height
29      as 20, netlist of the current RTL with the drain's read data kept    3.2%, 12,032, against        0.66
        as a net (the bank multiplexer stays in each accumulator)            2.8%, 11,432 without it
34      as 33, every east pin at the inner mouths, outer channels 0.11,      4.5%, 18,844, against        1.19
        inner 0.39 and cap 27%, so that the inner channels keep their cells  3.2%, 14,452 (seed 2
                                                                             14,651)
======  ===================================================================  ===========================  ===========

- Runs 21 to 25 put accumulators into the inner channels. They went where they were sent, but a 32-bit accumulator
  laid along 400 um of pins has about 130 nets across any cut inside it (adder, marker compare, selects that reach
  every bit), and the channels filled to 50% to 64% with it, the drain and repair buffers. Channel 0's front end
  also spread into the uncapped segment of the centre column (2,736 um2 in run 21, 7,217 um2 in run 22).
- Run 24 held the write data of channels 1 and 3. Channel 1's pair lies in two columns, so its block sat at the
  crossing of the vertical and horizontal channels, and rate A missed by 1.01 ns at channel 2's sum.
- Run 26 left the drain to the placer. Its FIFO spread along the channel between rows 1 and 2 again, as in run 17.
- Run 28 took the at_time and slot pins off the top mouth, so that the top channel could shrink to 0.11 too. The
  taller inner channels held more cells under the same cap and overflowed more. Run 34 scaled the cap down to keep
  their cells as in run 33, and still overflowed more: all 112 east pins and the buses behind them then enter the two
  inner mouths.
- Run 29 kept the drain's 128-bit read data as a net in synthesis, so that the drain received one word a channel.
  Channel 3's bank multiplexer then sat beside its read registers, but other nets took the tracks it freed, and the
  total did not fall. The RTL stays as it is.

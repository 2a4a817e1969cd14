# Release 1.2 on release 1.1's final database: the spare cells that the change takes and the pins that move
#
# cell FUNCTION SPARE MASTER PIN=NET ...   a spare cell takes a function, and each pin named joins NET
# move INSTANCE/PIN NET                    a pin of the base layout leaves its net and joins NET
# nets COUNT                               nets whose pins change, the only nets that the route may redo
#
# NET is a net of release 1.1 by name, PIN@REGISTER for the net on a pin of a register (its name in the RTL),
# HI or LO for the tie cell of the spare's own group, or eco_NAME for a new net. INSTANCE is a cell by name or a
# register. Pins that a line leaves out stay as the spare cell had them: inputs on the group's low tie net.

# STATUS clear, write one to clear
# _21706_ is the old clear of both sticky bits, low in the cycle of a STATUS write, and the a21o cells that it
# drives hold each sticky bit. cal_wdata is the held write data (cmd_wdata in the RTL, named after its output).
cell status_write spare_regs_6 inv_2 A=_21706_ Y=eco_status_write
cell clear_turn_error_n spare_regs_0 nand2_2 A=eco_status_write B=Q@u_regs.cal_wdata[0] Y=eco_clear_turn_error_n
cell clear_overrun_n spare_regs_3 o21ai_2 A1=eco_status_write B1=Q@u_regs.cal_wdata[2] Y=eco_clear_overrun_n
cell clear_saturated_n spare_regs_4 mux2_2 S=Q@u_regs.cal_wdata[5] A0=HI A1=_21706_ X=eco_clear_saturated_n
move _41059_/A1 eco_clear_turn_error_n
move _41060_/A1 eco_clear_overrun_n

# Correction saturated
# At the end of a turn (net2681 high, the update strobe of tdc_corr) _21073_ is high when the sum clips at 2047,
# and _21070_ is high when it clips at -2048. The sticky flop stands in the tracking group and takes the clock,
# reset and scan enable of its neighbour track_drift[12], and goes into the scan chain just ahead of it.
cell saturation_n spare_tracking_3 o21ai_2 A1=_21073_ A2=_21070_ B1=net2681 Y=eco_saturation_n
cell hold_saturated_n spare_tracking_2 a21oi_2 A1=eco_saturated A2=eco_clear_saturated_n Y=eco_hold_saturated_n
cell saturated_next spare_tracking_0 nand2_2 A=eco_saturation_n B=eco_hold_saturated_n Y=eco_saturated_next
cell saturated_sticky spare_tracking_11 sdfrtp_2 D=eco_saturated_next Q=eco_saturated CLK=CLK@u_tracking.track_drift[12] RESET_B=RESET_B@u_tracking.track_drift[12] SCE=SCE@u_tracking.track_drift[12] SCD=SCD@u_tracking.track_drift[12]
move u_tracking.track_drift[12]/SCD eco_saturated

# STATUS read of bit 5
# _20467_ decodes the STATUS address, _20442_ is high while a read of any address but CAL_DATA executes (a CAL_DATA
# read loads core_rdata later, from the table), and _20622_ is the old read data bit 5 into core_rdata[5], which is
# zero for STATUS.
cell saturated_read spare_tracking_4 mux2_2 S=eco_saturated A1=_20467_ X=eco_saturated_read
cell read_data5_n spare_regs_2 a21oi_2 A1=_20442_ A2=eco_saturated_read B1=_20622_ Y=eco_read_data5_n
cell read_data5 spare_regs_1 nor2_2 A=eco_read_data5_n Y=eco_read_data5
move u_regs.core_rdata[5]/D eco_read_data5

nets 28

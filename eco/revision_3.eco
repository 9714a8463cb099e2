# revision 3: clear-on-read counters, from spare cells on the routed gated block
#
# gate NAME KIND PIN=SIGNAL ... : one spare cell of an island kind; its output
#   pin names the new net it drives
# flop NAME PIN=SIGNAL ... : the island's spare flop
# move INSTANCE/PIN SIGNAL : a pin of the base netlist moves to another net
# A signal is a new net by name, or @INSTANCE/PIN for the base net on that pin.
# Flop outputs in the base are QN, so such a net carries the register inverted.
#
# base nets and what they carry, in the RTL's terms (core_regs); on a new
# base, eco/anchor_match.py finds the cells that carry the same logic
#   rebuffer4536/Y    ~rst_n
#   _105839_/Y        state == DECODE (start)
#   _105832_/Y        copy_address[15:6] == 0 and copy_address[5:2] a known register
#   _105928_/Y        register_write (a write of a writable register in DECODE)
#   _105835_/Y        copy_address[5:3] == 0
#   _105087_/Y        copy_address[2]
#   _105742_/Y        copy_write
#   _105855_/Y, _105859_/Y, _105861_/Y, _105853_/Y, _105851_/Y, _105849_/Y
#                     copy_address[5:2] == 4, 5, 6, 7, 8, 9 (a counter's address)
#   _120543_, _120560_, _120579_, _120598_, _120299_, _120633_
#                     each counter's clear term, (address & register_write) | ~rst_n; the
#                     crossing counter's is inverted
#   .../D of a register   its next state in revision 1
# The matcher compares a cell's inputs as a set, so each move names the pin
# of the new cell that carries the shared register write: A1 in the crossing
# counter's AOI21, A2 in the other counters' AO21.

# reset, from its strongest inverter
gate reset_n inv_strong A=@rebuffer4536/Y Y=reset_n

# read or write of a known register, aligned, in DECODE
gate start_known_n nand2 A=@_105839_/Y B=@_105832_/Y Y=start_known_n
gate misaligned nand2 A=@u_regs.copy_address[1]$_DFFE_PP_/QN B=@u_regs.copy_address[0]$_DFFE_PP_/QN Y=misaligned
gate access nor2 A=start_known_n B=misaligned Y=access

# counter read with CLEAR_ON_READ set, out of reset
gate write_or_reset nand2 A=@u_regs.copy_write$_DFFE_PP_/QN B=reset_n Y=write_or_reset
gate read_armed nor2 A=write_or_reset B=clear_on_read_n Y=read_armed

# The counters share one select, a register write, into their clear terms;
# the read clear joins it there, so each counter's own address decode picks it.
gate clear_select_n aoi21 A1=access A2=read_armed B=@_105928_/Y Y=clear_select_n
gate clear_select inv_strong A=clear_select_n Y=clear_select
move _120543_/A1 clear_select
move _120560_/A2 clear_select
move _120579_/A2 clear_select
move _120598_/A2 clear_select
move _120299_/A2 clear_select
move _120633_/A2 clear_select

# read clear of each counter, for its low bits
gate read_clear_n nand2 A=access B=read_armed Y=read_clear_n
gate read_clear inv_strong A=read_clear_n Y=read_clear
gate crossing_read_n nand2 A=read_clear B=@_105855_/Y Y=crossing_read_n
gate unpaired_read_n nand2 A=read_clear B=@_105859_/Y Y=unpaired_read_n
gate dropped_read_n nand2 A=read_clear B=@_105861_/Y Y=dropped_read_n
gate format_read_n nand2 A=read_clear B=@_105853_/Y Y=format_read_n
gate overflow_read_n nand2 A=read_clear B=@_105851_/Y Y=overflow_read_n
gate degenerate_read_n nand2 A=read_clear B=@_105849_/Y Y=degenerate_read_n

# low bits: the event of the read's edge is loaded after the clear
gate crossing_0_n inv A=@u_regs.u_crossing.count[0]$_SDFF_PP0_/D Y=crossing_0_n
gate crossing_0 oai21 A1=crossing_read_n A2=@u_regs.event_stage[0]$_SDFF_PP0_/QN B=crossing_0_n Y=crossing_0
move u_regs.u_crossing.count[0]$_SDFF_PP0_/D crossing_0
gate unpaired_0_n inv A=@u_regs.u_unpaired.count[0]$_SDFF_PP0_/D Y=unpaired_0_n
gate unpaired_0 oai21 A1=unpaired_read_n A2=@u_regs.event_stage[1]$_SDFF_PP0_/QN B=unpaired_0_n Y=unpaired_0
move u_regs.u_unpaired.count[0]$_SDFF_PP0_/D unpaired_0
gate unpaired_1_n inv A=@u_regs.u_unpaired.count[1]$_SDFF_PP0_/D Y=unpaired_1_n
gate unpaired_1 oai22 A1=unpaired_read_n A2=@u_regs.event_stage[2]$_SDFF_PP0_/QN B1=unpaired_1_n B2=unpaired_1_n Y=unpaired_1
move u_regs.u_unpaired.count[1]$_SDFF_PP0_/D unpaired_1
gate dropped_0_n inv A=@u_regs.u_dropped.count[0]$_SDFF_PP0_/D Y=dropped_0_n
gate dropped_0 oai21 A1=dropped_read_n A2=@u_regs.event_stage[3]$_SDFF_PP0_/QN B=dropped_0_n Y=dropped_0
move u_regs.u_dropped.count[0]$_SDFF_PP0_/D dropped_0
gate format_0_n inv A=@u_regs.u_format.count[0]$_SDFF_PP0_/D Y=format_0_n
gate format_0 oai21 A1=format_read_n A2=@u_regs.event_stage[4]$_SDFF_PP0_/QN B=format_0_n Y=format_0
move u_regs.u_format.count[0]$_SDFF_PP0_/D format_0
gate format_1_n inv A=@u_regs.u_format.count[1]$_SDFF_PP0_/D Y=format_1_n
gate format_1 oai22 A1=format_read_n A2=@u_regs.event_stage[5]$_SDFF_PP0_/QN B1=format_1_n B2=format_1_n Y=format_1
move u_regs.u_format.count[1]$_SDFF_PP0_/D format_1
gate overflow_0_n inv A=@u_regs.u_overflow.count[0]$_SDFF_PP0_/D Y=overflow_0_n
gate overflow_0 oai21 A1=overflow_read_n A2=@u_regs.event_stage[6]$_SDFF_PP0_/QN B=overflow_0_n Y=overflow_0
move u_regs.u_overflow.count[0]$_SDFF_PP0_/D overflow_0
gate overflow_1_n inv A=@u_regs.u_overflow.count[1]$_SDFF_PP0_/D Y=overflow_1_n
gate overflow_1 oai22 A1=overflow_read_n A2=@u_regs.event_stage[7]$_SDFF_PP0_/QN B1=overflow_1_n B2=overflow_1_n Y=overflow_1
move u_regs.u_overflow.count[1]$_SDFF_PP0_/D overflow_1
gate overflow_2_n inv A=@u_regs.u_overflow.count[2]$_SDFF_PP0_/D Y=overflow_2_n
gate overflow_2 oai21 A1=overflow_read_n A2=@u_regs.event_stage[8]$_SDFF_PP0_/QN B=overflow_2_n Y=overflow_2
move u_regs.u_overflow.count[2]$_SDFF_PP0_/D overflow_2
gate overflow_3_n inv A=@u_regs.u_overflow.count[3]$_SDFF_PP0_/D Y=overflow_3_n
gate overflow_3 oai22 A1=overflow_read_n A2=@u_regs.event_stage[9]$_SDFF_PP0_/QN B1=overflow_3_n B2=overflow_3_n Y=overflow_3
move u_regs.u_overflow.count[3]$_SDFF_PP0_/D overflow_3
gate degenerate_0_n inv A=@u_regs.u_degenerate.count[0]$_SDFF_PP0_/D Y=degenerate_0_n
gate degenerate_0 oai21 A1=degenerate_read_n A2=@u_regs.event_stage[10]$_SDFF_PP0_/QN B=degenerate_0_n Y=degenerate_0
move u_regs.u_degenerate.count[0]$_SDFF_PP0_/D degenerate_0

# CONFIG write: address 1, aligned, write, out of reset
gate config_n nand2 A=@_105835_/Y B=@_105087_/Y Y=config_n
gate write_n nand2 A=@_105742_/Y B=reset_n Y=write_n
gate config_write_armed nor2 A=config_n B=write_n Y=config_write_armed
gate config_write_n nand2 A=access B=config_write_armed Y=config_write_n
gate config_hold_n nand2 A=config_write_n B=reset_n Y=config_hold_n

# CLEAR_ON_READ: loads bit 8 of the write data, holds otherwise, reset to 0
gate clear_on_read_next oai22 A1=config_write_n A2=@u_regs.copy_write_data[8]$_DFFE_PP_/QN B1=config_hold_n B2=clear_on_read_n Y=clear_on_read_next
flop clear_on_read D=clear_on_read_next QN=clear_on_read_n CLK=leaf SI=scan

# a CONFIG write gets no error; the AO22's second pair stays tied low, so it is an AND
gate error mux A1=@u_regs.response_error$_DFFE_PP_/D A2=config_write_n Y=error
move u_regs.response_error$_DFFE_PP_/D error

# CONFIG read: bit 8 returns CLEAR_ON_READ
gate data_8_n inv A=@u_regs.response_data[8]$_DFFE_PP_/D Y=data_8_n
gate data_8 oai21 A1=read_clear_n A2=config_n B=data_8_n Y=data_8
move u_regs.response_data[8]$_DFFE_PP_/D data_8

# ID: revision bit 1 from its spare tie
tie 1

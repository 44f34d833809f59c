# ============================================================================
# eco2_map.tcl: STOP_ON_ERROR mapped onto release 1.4 spares
# ============================================================================

# Base signals of the fix. Each is found by query on release 1.4's routed
# database: a register and the polarity of the buffer tree branch to tap, a
# cell pin whose net carries the signal, or the reset net of a unit.
#   name                 query
set eco2_signals {
  flag_0               {register u_list_writer.flags[0]* 1}
  flag_1               {register u_list_writer.flags[1]* 1}
  flag_2               {register u_list_writer.flags[2]* 1}
  flag_3               {register u_list_writer.flags[3]* 1}
  flag_4               {register u_list_writer.flags[4]* 1}
  flag_5               {register u_list_writer.flags[5]* 1}
  flag_6               {register u_list_writer.flags[6]* 1}
  pair_done            {net_on_pin _40863_ B}
  write_control_n      {net_on_pin _72126_ Y}
  address_control      {net_on_pin _40561_ Y}
  held_wdata_0         {register u_register_port.held_wdata[0]* 1}
  held_wdata_1         {register u_register_port.held_wdata[1]* 1}
  enable_n             {register u_register_file.control_enable* 0}
  read_data_1          {net_on_pin _40601_ B1}
  ready_next           {net_on_pin u_list_writer.ready_q* D}
  register_file_reset  {reset_of u_register_file.*}
}

# Spare cells of the fix and the net of each input and output. A pin not
# listed keeps its tie. The stop term reaches the list writer over about
# 1.1 mm, which breaks the antenna rule at the far gate in one run, so it
# is repeated by the buffers of two groups on the way. The weak AOI gate
# drives one buffer alone, since the path into the writer's ready register
# is the tightest of the fix. That register's own input path from
# s_det_tvalid missed by 0.08 ns behind a multiplexer, so its stop is a NAND
# gate and an inverter, which also drives the 0.1 mm back to the register.
# The weak gates whose outputs would have to reach a group (the framing
# bit's OR of flags 1, 4, 5 and 6, and ENABLE's next state) broke the slew
# limit at 1.17 and 1.13 ns, so both terms are built anew from stronger nets.
# Write data bit 0 is inverted by a spare, since a branch on its inverted
# base net joined a met3 island that reaches its driver only on met4 and
# broke the antenna ratio there. Names without a dot are base signals above, eco2_*
# are new nets, and spare:PIN is the spare flop's own net on that pin.
#   spare                    pin      net
set eco2_wiring {
  spare_09_03_sdfrtp_0     D        eco2_stop_on_error_next
  spare_09_03_sdfrtp_0     RESET_B  register_file_reset
  spare_09_03_mux2_0       A0       held_wdata_1
  spare_09_03_mux2_0       A1       spare:spare_09_03_sdfrtp_0/Q
  spare_09_03_mux2_0       S        write_control_n
  spare_09_03_mux2_0       X        eco2_stop_on_error_next
  spare_09_03_nor2_0       A        flag_0
  spare_09_03_nor2_0       B        flag_2
  spare_09_03_nor2_0       Y        eco2_no_flag_0_2
  spare_09_03_nor2_1       A        flag_3
  spare_09_03_nor2_1       B        eco2_flag_1_4_5_6
  spare_09_03_nor2_1       Y        eco2_no_flag_1_3_4_5_6
  spare_09_03_nand2_0      A        pair_done
  spare_09_03_nand2_0      B        spare:spare_09_03_sdfrtp_0/Q
  spare_09_03_nand2_0      Y        eco2_stop_disabled
  spare_09_03_a21oi_0      A1       eco2_no_flag_0_2
  spare_09_03_a21oi_0      A2       eco2_no_flag_1_3_4_5_6
  spare_09_03_a21oi_0      B1       eco2_stop_disabled
  spare_09_03_a21oi_0      Y        eco2_pair_stop
  spare_09_03_buf_0        A        eco2_pair_stop
  spare_09_03_buf_0        X        eco2_pair_stop_1
  spare_07_03_buf_0        A        eco2_pair_stop_1
  spare_07_03_buf_0        X        eco2_pair_stop_2
  spare_05_03_buf_0        A        eco2_pair_stop_2
  spare_05_03_buf_0        X        eco2_pair_stop_west
  spare_10_03_nor2_0       A        flag_1
  spare_10_03_nor2_0       B        flag_4
  spare_10_03_nor2_0       Y        eco2_no_flag_1_4
  spare_10_03_nor2_1       A        flag_5
  spare_10_03_nor2_1       B        flag_6
  spare_10_03_nor2_1       Y        eco2_no_flag_5_6
  spare_10_03_nand2_0      A        eco2_no_flag_1_4
  spare_10_03_nand2_0      B        eco2_no_flag_5_6
  spare_10_03_nand2_0      Y        eco2_flag_1_4_5_6
  spare_09_03_inv_0        A        held_wdata_0
  spare_09_03_inv_0        Y        eco2_write_data_0_n
  spare_10_03_mux2_0       A0       eco2_write_data_0_n
  spare_10_03_mux2_0       A1       enable_n
  spare_10_03_mux2_0       S        write_control_n
  spare_10_03_mux2_0       X        eco2_enable_kept_n
  spare_10_03_o21ai_0      A1       eco2_enable_kept_n
  spare_10_03_o21ai_0      A2       eco2_pair_stop_1
  spare_10_03_o21ai_0      B1       spare:spare_10_03_conb_0/HI
  spare_10_03_o21ai_0      Y        eco2_enable_next
  spare_10_03_a21oi_0      A1       address_control
  spare_10_03_a21oi_0      A2       spare:spare_09_03_sdfrtp_0/Q
  spare_10_03_a21oi_0      B1       read_data_1
  spare_10_03_a21oi_0      Y        eco2_control_read_n
  spare_10_03_inv_0        A        eco2_control_read_n
  spare_10_03_inv_0        Y        eco2_control_read
  spare_03_03_inv_0        A        eco2_pair_stop_west
  spare_03_03_inv_0        Y        eco2_pair_stop_west_n
  spare_03_03_nand2_0      A        ready_next
  spare_03_03_nand2_0      B        eco2_pair_stop_west_n
  spare_03_03_nand2_0      Y        eco2_ready_next_n
  spare_03_03_inv_1        A        eco2_ready_next_n
  spare_03_03_inv_1        Y        eco2_ready_next
}

# Base pins cut from their nets and moved to a new net
#   instance                         pin  net
set eco2_cuts {
  u_register_file.control_enable*  D    eco2_enable_next
  u_list_writer.ready_q*           D    eco2_ready_next
  _40601_                          B1   eco2_control_read
}

# NEW REGISTERS
# Registers go by their source name, without the $_DFF_ suffix. The count after
# each point is the B0 cells between it and the cut nets, with buffers and
# register output inverters left out.
# Both are plain registers on clk_core with the synchronous clear of the other
# configuration registers (cfg_rst, the QN output of u_core_reset.third_stage_n).
# They sit best on the clock leaf of u_write_path.u_config_regs.error_status[2:0].
u_write_path.u_config_regs.pair_mode          # CTRL.PAIR, shares its cone with error_status[3]: 66
u_write_path.u_config_regs.error_status[3]    # ERR_STATUS.CTRL_REFUSED: 68

# CHANGED KEPT NETS
# Forced to 1 in pair mode. In the A0 netlist both nets also drive logic that the
# RTL takes from l_stream[0] (the line compare, stream_q[*][0], attr_stream0,
# the hold of l_stream[0], the epoch bypass compare, the event registers), since
# synthesis merged the equal nets. Those loads must keep the old function when
# the nets are driven anew; only list_select and the mark_bit0 registers follow.
u_write_path.u_order_control.list_bit0_low    # ~l_stream[0] | pair_mode: 1
u_write_path.u_order_control.list_bit0_high   # l_stream[0] | pair_mode: 1

# CHANGED REGISTERS
# Each B0 next value is the A0 next value with a small term applied behind it.
# The B0 netlist carries that A0 value as a kept net, named in brackets, which
# equals the net at the D pin of the A0 register and is the cut for its cone.
u_write_path.u_write_pipeline.l_epoch         # [l_epoch_next] xor pair term of the epoch bypass: 10
u_write_path.u_write_pipeline.app_list[0]     # [app_list_bit0] & ~pair_mode: 1
u_write_path.u_order_control.decrement_list[0]  # [decrement_list_bit0] & ~pair_mode: 1
u_write_path.u_config_regs.read_data[0]       # [read_next_bit0] | CTRL read & pair_mode: 7
u_write_path.u_config_regs.read_data[3]       # [read_next_bit3] | ERR_STATUS read & error_status[3]: 6
# [list_pending_next[l]] & ([list_pending_next[l ^ 1]] | ~pair_mode): 1 each
u_write_path.u_order_control.list_pending[0]  u_write_path.u_order_control.list_pending[1]
u_write_path.u_order_control.list_pending[2]  u_write_path.u_order_control.list_pending[3]
u_write_path.u_order_control.list_pending[4]  u_write_path.u_order_control.list_pending[5]
u_write_path.u_order_control.list_pending[6]  u_write_path.u_order_control.list_pending[7]
u_write_path.u_order_control.list_pending[8]  u_write_path.u_order_control.list_pending[9]
u_write_path.u_order_control.list_pending[10] u_write_path.u_order_control.list_pending[11]
u_write_path.u_order_control.list_pending[12] u_write_path.u_order_control.list_pending[13]
u_write_path.u_order_control.list_pending[14] u_write_path.u_order_control.list_pending[15]
u_write_path.u_order_control.list_pending[16] u_write_path.u_order_control.list_pending[17]
u_write_path.u_order_control.list_pending[18] u_write_path.u_order_control.list_pending[19]
u_write_path.u_order_control.list_pending[20] u_write_path.u_order_control.list_pending[21]
u_write_path.u_order_control.list_pending[22] u_write_path.u_order_control.list_pending[23]
u_write_path.u_order_control.list_pending[24] u_write_path.u_order_control.list_pending[25]
u_write_path.u_order_control.list_pending[26] u_write_path.u_order_control.list_pending[27]
u_write_path.u_order_control.list_pending[28] u_write_path.u_order_control.list_pending[29]
u_write_path.u_order_control.list_pending[30] u_write_path.u_order_control.list_pending[31]

# CONE TOTAL
# The cones share cells, and their union is 123: 71 for the two new registers,
# most of it the test that no slot is in use, 9 for the read-back and 46 for the
# pair logic itself.

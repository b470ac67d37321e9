# Release 1.2's ID register at 0x01C (specification, Release 1.2), made of spare cells in the west band.
# The address terms are nets of release 1.1's own read decode: _08970_ is paddr[11:5] == 0 with
# paddr[4] set, _02144_ is paddr[3] and paddr[2], _02130_ is paddr[1:0] == 0, _02126_ is the first
# cycle of a transfer (psel without an open transfer) and net3564 is pwrite after its input buffer.

# spare cell, then each pin that leaves the group's tie-low net with the net it takes (id_* are new)
set metal_cells {
  {spare_west11_nand0 A _08970_ B _02144_ Y id_address_n}
  {spare_west11_nand1 A _02130_ B _02126_ Y id_start_n}
  {spare_west11_nor0 A id_address_n B id_start_n Y id_access}
  {spare_west11_inv0 A id_access Y id_access_n}
  {spare_west11_nor1 A id_access_n B net3564 Y id_read}
  {spare_west11_mux S id_access_n A1 _20726_ X id_pslverr}
  {spare_west13_xor A _08982_ X id_prdata0}
  {spare_west14_mux S id_read A0 _09413_ A1 id_read X id_prdata1}
  {spare_west09_mux S id_read A0 _09564_ X id_prdata2}
  {spare_west09_xor A _09625_ X id_prdata3}
  {spare_west10_xor A _09773_ X id_prdata4}
  {spare_west10_mux S id_read A0 _09799_ X id_prdata5}
  {spare_west07_xor A _09830_ X id_prdata6}
  {spare_west15_xor A _09838_ X id_prdata7}
  {spare_west16_xor A _09868_ B id_read X id_prdata8}
}

# Each read data bit of 0x01C passes one cell. A multiplexer's A1 or an XOR's B on id_read reads 1,
# and left on the tie-low net it reads 0, so a later release changes a bit in metal alone. PSLVERR is
# held low on an ID access. Register, pin, the net it leaves and the net it takes.
set metal_registers {
  {u_apb_regs.pslverr_q$_DFFE_PP0P_ D _20726_ id_pslverr}
  {u_apb_regs.prdata_q[0]$_DFFE_PP0P_ D _08982_ id_prdata0}
  {u_apb_regs.prdata_q[1]$_DFFE_PP0P_ D _09413_ id_prdata1}
  {u_apb_regs.prdata_q[2]$_DFFE_PP0P_ D _09564_ id_prdata2}
  {u_apb_regs.prdata_q[3]$_DFFE_PP0P_ D _09625_ id_prdata3}
  {u_apb_regs.prdata_q[4]$_DFFE_PP0P_ D _09773_ id_prdata4}
  {u_apb_regs.prdata_q[5]$_DFFE_PP0P_ D _09799_ id_prdata5}
  {u_apb_regs.prdata_q[6]$_DFFE_PP0P_ D _09830_ id_prdata6}
  {u_apb_regs.prdata_q[7]$_DFFE_PP0P_ D _09838_ id_prdata7}
  {u_apb_regs.prdata_q[8]$_DFFE_PP0P_ D _09868_ id_prdata8}
}

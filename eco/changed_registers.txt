# registers that the change keeps but whose next state it alters: the read data of bits 5 to 7, which now
# carry the overflow flags of FLAGS
u_regs.s_axil_rdata[5]
u_regs.s_axil_rdata[6]
u_regs.s_axil_rdata[7]

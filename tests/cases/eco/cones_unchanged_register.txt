u_regs.axi_rdata[8]
u_regs.axi_rdata[16]

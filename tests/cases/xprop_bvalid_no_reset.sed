# file: rtl/txb_regs.sv
# Drop the reset of axi_bvalid, so that it stays unknown after reset until the first write.
/write_commit <= 1'b0;/{
n
/axi_bvalid <= 1'b0;/d
}

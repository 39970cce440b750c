# txbuf_north: make settings of the north-edge slot

# Synthesis works to the 1,000 MHz constraints, as for txbuf, so that both levels and
# both grades share one netlist. Placed in this floorplan, it left 14 register ends
# below zero at 1,000 MHz where the netlist synthesized for 937.5 MHz left 81.
SYNTH_SDC_FILE := constraints/func_1000.sdc

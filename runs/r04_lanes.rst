r04: lane output window
=======================

Each lane's data and control bits must reach the pins between 37 ps before and 13 ps after the lane clock's own arrival (the specification's timing budgets). Three attempts were made on the routed layout:

1. One leaf buffer per lane shared by its 72 registers and the forwarding inverter, with delay cells ahead of the inverter sized to put the data 12 ps ahead of the clock.
2. The repair buffers on the lane outputs removed, so that every bit runs register, one INVx6 and the pin, and the registers placed beside their pins. The sum of setup and hold slack per lane improved from -33 to -44 ps to -17 to -27 ps.
3. A trim on the extracted routes that swaps only the threshold flavour of the delay cells, so no rerouting is needed.

=========== ===================== =====================
Corner      Setup slack at pins   Hold slack at pins
=========== ===================== =====================
SS          -6.4 to -12.6 ps      -8.0 to -14.9 ps
FF          -2.2 to +1.1 ps       +5.7 to +11.3 ps
=========== ===================== =====================

The miss is set by the clock structure, not by placement. The data leaves on the rising edge of ``core_clk`` and the lane clock comes from its falling edge through the inverter, so the timer removes only about 28 of the 48 ps by which early and late arrivals at the shared leaf differ. With 5% derate on the roughly 70 ps of unshared path on each side, that uses most of the 50 ps window. The project's lane table script credits the whole shared path and finds every lane inside the window; the sign-off command's timing check decides. The lane window stays on the pending list.

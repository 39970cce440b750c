r19: STATUS parked flags in metal alone on the spare-cell base
==============================================================

Release 1.2 adds the frame fetch's parked flags to ``STATUS`` bits 15:8 as an ECO on the base of run r17, whose routed DEF make rebuilds byte for byte (the flow was rebuilt from synthesis once during this work, and the final DEF and database came out with the same MD5 sums). The RTL, model and testbench changes are patches in eco/ on a copy of the frozen sources, and signoff/txbuf_eco.toml signs the result off with the block's limits.

Mapping
-------

Synthesis of the patched copy gives 86,410 cells against the base's 86,429. The cone comparison (``make eco_cones``) found ``u_regs.axi_rdata[15:8]`` each reading one more register, its class's parked flag, and two scheduler registers whose RTL did not change with a restructured cone, which ``equiv`` proves. ``eco/map.tcl`` takes 27 spare cells from 9 groups: the decode of a pending ``STATUS`` read (four AND2, three NAND2, three NOR2 and a BUFx4 for the select, in the two groups beside the address registers), an INVx2 beside each parked flag and an AO21 beside each read data register. The change list held 44 nets to route whole (27 new nets, 9 tie nets and 8 old next-state nets) and 19 branches onto existing nets.

Routing
-------

The first route was laid up to M4. The frozen check with every layer listed showed M1 to M4 and V1 to V3 changed and everything else held::

    fail layer/V3: 56 changes: _000207_ (VIA34 new at 140.913 158.508), ...
    fail layer/M4: 56 changes: _000207_ (VIA34 new at 140.913 158.508), ...

M2 runs only horizontally and M3 only vertically, so the route was laid again up to M3; it closed with no violation and one session rerun, for a branch start (``_142110_/B3``) that the held wiring shut in. V3 and M4 still changed by one via::

    fail layer/V3: 1 changes: _079249_ (VIA34 gone from 145.413 208.86)
    fail layer/M4: 1 changes: _079249_ (VIA34 gone from 145.413 208.86)

The old next-state net ``_079249_`` loses the register's D pin and is laid again as a whole, and its old wiring had a VIA34. Cutting only its stub would keep V3 and M4; the route does not do that, so the frozen table holds V0 and V4 up, and the change costs seven masks (M1 to M4, V1 to V3). A make dependency was missing on the way: the route did not run again when only its top layer changed, so the first M3 sign-off still judged the M4 route; the setting is now stamped.

Sign-off
--------

``signoff run signoff/txbuf_eco.toml --record`` on commit 1fc9545:

=============================================== ================== ==================
Figure                                          r17 (base)         r19 (ECO)
=============================================== ================== ==================
Cells added, removed, moved, resized            none (base)        0, 0, 0, 0
Nets rerouted                                   none (base)        63
Setup, lane output, FF                          +4.8 ps            +4.8 ps
Hold, lane output, SS                           +6.4 ps            +6.4 ps
Slew, worst pin at SS                           257.6 of 320 ps    257.6 of 320 ps
Power, sustained workload                       136.3 mW           136.3 mW
Wire length                                     1,173,453 um       1,174,988 um
=============================================== ================== ==================

The run ended SIGNOFF PASS with 30 checks passed (lock, antenna and levels not applicable in the work tree it ran in, and the record written): ``frozen`` 20 of 20 (base layers, placement, pins, pin order, outline, ports, clock trees, and V0 and V4 to Pad unchanged), ``equiv`` 6 of 6 (21,231 register next states, 709 outputs and 2,572 macro inputs of the ECO netlist proved equal to the patched RTL's netlist), ``rebuilt`` (the ECO's timing models in views/eco equal to their rebuilt copies), the goals of no cell added, removed, moved or resized, both planted faults caught by the ``pause`` run (the field read as 0 at cycle 4,596, classes 4 and 5 swapped at cycle 49,262), mutants 30 of 30 and 19 of 20 on the patched RTL, gate simulation of the patched bench on the ECO netlist (24 of 24), DRC and LVS.

The new paths on the checks' extraction (``make eco_timing``): from the parked flags, setup +575.6 ps at SS (``parked[7]`` to ``axi_rdata[15]``) and hold +60.3 ps at FF; from the address decode, setup +1,462.1 ps at SS and hold +121.8 ps at FF. The longest of them crosses from ``core_clk`` to ``cfg_clk`` with one core period, through an INVx2 that drives 17.7 fF at a 160 ps slew.

The project's checks on the ECO layout (``make eco_checks``) passed: clock tree (skew 30.9 ps, insertion 307.1 ps), SLVT share, lane table (-30.6 to +8.2 ps), scan shift (16 of 16 chains), M7 reservation, LEF abstract, timing models (24 of 24 comparisons within 0.9 ps, with the ECO's own models), read-number proof. The lane, clock and hold tables differ from the base's by at most 0.2 ps. The ECO's LEF holds the base's lines; its timing models differ from the base's most in ``axi_arready``'s clock-to-output arc (up to 34.8 ps at SS, at the largest load of its table, since ``read_pending`` drives the new decode too) and in those of ``axi_rdata[9]`` and ``axi_rdata[15]`` (up to 10.4 ps), and in no other arc by more than 2.2 ps (FF: 1.0 ps), as the release run r20 compared them.

Not run: the sign-off deck over the whole die; it ran on the windows that the sign-off command draws, as for the base. ``make eco_check`` checked the design rules over the area of the changed nets with 2 um around it, every other wire in place, and found 0 violations and 0 opens.

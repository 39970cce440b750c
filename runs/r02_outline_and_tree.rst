r02: outline at 1:1.6 and the clock tree
========================================

The outline was derived from the scan netlist's 13,748.5 um2 at 52%: core 186.516 x 299.16 um (1:1.604), with the macro rows at the plan's 160 um and the remaining width as a logic strip at the east edge. The specification's floorplan section has the derivation.

The first tree hung the 14 macro clock pins on their nearest register leaves. They were then clocked 377 to 437 ps after the port, against 153 ps of skew at the flops. Each macro now gets its own leaf buffer, a sibling of the nearest register leaf, and ``cfg_clk`` gets five buffers at its root that bring its mean arrival within 8 ps of ``core_clk``'s.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
Macro clock arrival          377-437 ps   within tree
Skew, core and config flops  153 ps       38.4 ps
Insertion delay, worst       437 ps       300 ps
============================ ============ ============

The after figures come from the project's clock tree script on the routed layout of r04, at SS, TT and FF in both modes.

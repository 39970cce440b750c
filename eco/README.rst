Metal-only ECO routing
======================

A functional change after sign-off is made in metal alone. The netlist of the
routed base layout is edited in place: spare cells get new inputs and outputs,
and a register pin can move to another net, but no cell is added, removed,
moved or resized. The scripts here route only the changed connections and keep
every other wire of the base exactly where it is, so that the masks above the
patch stay as they are. Each changed mask is paid for, so the patch is kept on
the lowest layers that can carry it (M2 and M3 by default, the fewest on which a route can turn).

The router cannot be trusted with this on the routed database. An incremental
route also moves neighbouring wires and clock trunks to make way, whatever
their wire type, and marking wires as fixed stalls it. The routing is therefore
done in a scratch session on the DEF, in which every other net is turned into a
special net whose wiring becomes special wires. The router keeps those in place
and spaces to them as fixed shapes. Only the new wiring of the changed nets is
then spliced into the edited DEF, and every other line of that DEF is kept byte
for byte.

Steps
-----

The mapping of the change writes two files: the edited DEF and a change list.
From these, ``make eco_route`` runs the scratch session (``eco/route.tcl``) and
the splice (``eco/splice.py``), ``make eco_check`` checks the patched DEF, and
``make eco_gds`` merges its GDS as the flow does and counts its vias.

=================== =================================== ==============================================
Variable            Default                             Meaning
=================== =================================== ==============================================
``ECO_BUILD``       ``build/eco``                       Folder of the results
``ECO_EDITED``      ``$(ECO_BUILD)/edited.def``         Edited DEF
``ECO_CHANGES``     ``$(ECO_BUILD)/changes.txt``        Change list
``ECO_BASE``        ``build/flow/final/txbuf``          Base layout (``.def``, ``.gds``, and ``.odb``
                                                        for the test)
``ECO_TOP_LAYER``   ``M3``                              Highest layer that the patch may use
=================== =================================== ==============================================

The results in ``ECO_BUILD`` are ``scratch.def`` with its log and violation
report, ``patched.def``, ``patched.gds``, and the logs of the check and the GDS
merge.

Change list
-----------

The change list is plain text with one change a line. Names are written as in
the DEF, escapes included. Blank lines and lines that begin with ``#`` are
skipped, and any other line stops every step.

================================ ==========================================================================
Line                             Meaning
================================ ==========================================================================
``route NET``                    The net has no wiring left in the edited DEF: it is new, or its pins
                                 changed and the mapping removed its old wiring. All its pins are routed.
``branch NET INSTANCE PIN``      The net keeps its wiring and gains the pin. Only a branch from the
                                 nearest pin of the net to the new one is routed, and it is appended to
                                 the net's routing as ``NEW`` segments.
================================ ==========================================================================

Every net that loses a pin must be listed as ``route`` with its wiring removed,
because its old wiring still lands on that pin (a spare cell's tie net, or the
old net of a moved register pin). Left in place, that wiring is a short with the
pin's new net, which the router reports. A net that gains a pin without a
``branch`` line keeps its wiring and is left open there, which the comparison
with the base DEF (below) reports, since that net's statement changed. A net may
carry several branches. A net must not be both routed and branched.

Scratch session
---------------

``eco/route.tcl`` reads the kit's LEFs and the edited DEF, and then:

#. reads the change list and checks each line against the layout: a ``route``
   net exists, has no wiring and has two pins or more, and a ``branch`` pin is
   already on its net, which has wiring;
#. gives the sinks of each branched net a temporary net (``eco_branch_N``)
   together with the nearest pin of the net that can start a branch, and takes
   those pins off the held net for this session only;
#. turns every other net into a special net with its wire shapes as special
   wires, and stops if a net that the list leaves out has no wiring but two
   pins or more;
#. routes the listed and temporary nets, globally and in detail, on M2 up to
   ``ECO_TOP_LAYER``;
#. stops if the router leaves a violation, if a routed net is open, or if any
   special wire differs from before the route, and writes ``scratch.def``.

A held net's wiring lands on its start pin, which belongs to the temporary net
in the session. A via there would be a short with the pin, so it is split: its
bottom metal goes to the temporary net, its top metal stays with the held net,
and its cut becomes a blockage that keeps new cuts at their spacing. A pin that
a wire of the net (not a via) touches cannot start a branch, because that wire
would be a short with the pin. The next nearest pin is taken then.

The splice (``eco/splice.py``) writes the edited DEF with the routing of each
``route`` net taken from the scratch DEF and the routing of each temporary net
appended to its net. It reads every spliced routing line against DEF's wiring
syntax, checks that the scratch nets have the same pins as the edited ones,
copies the definition of any via that the edited DEF lacks, and stops on
anything that it cannot read or match.

Checks
------

``make eco_check`` runs two checks on the patched DEF:

- ``eco/check.tcl`` checks the design rules in the area of the changed nets
  with 2 um around it, with every other wire in place, and finds opens in each
  changed net. The router's own report leaves out some violations (among
  cells, and of fill, blockages and supply wires), which this check counts.
- ``eco/held_wiring.py`` compares the patched DEF with the base DEF. The
  special nets, blockages (the M7 reservation among them), vias and
  non-default rules must be identical, and so must the lines of every net that
  the change list does not name. A branched net must keep its routing lines.

``make eco_gds`` counts the cuts of every via layer in the patched GDS and the
base GDS, and expects the difference that the signal vias of the two DEFs give.
A GDS streamed without its vias fails there.

The sign-off command's ``frozen`` check then judges the patch. A via counts on
both metals that it joins, so a patch routed up to M3 changes M1 to M3, V1
and V2, and the ``[frozen]`` table can hold V3 and every layer above.

``make eco-negative`` shows each step failing on a bad input: a scratch session
on a layout whose new pins are walled in by blockages, a splice from a scratch
DEF without routing, an open in a changed net, a held wire moved by one track,
and a GDS without the patch's vias.

Test
----

``make eco_test ECO_BASE=DIR/txbuf`` tests the method on a routed layout. The
edit in ``tests/cases/eco_route/test_edit.tcl`` replaces four decaps beside a
scan flop with two NAND2, a NOR2 and a buffer. Their inputs join three nearby
nets (four branches), two new nets join the gates, the flop's D pin moves to
the buffer's output, and its old net is routed anew to the NOR2. The test then
runs ``eco_check`` and ``eco_gds`` on the result. Run r16 gives its figures.

The release 1.2 change
----------------------

Release 1.2 added the frame fetch's parked flags to ``STATUS`` bits 15:8 (the interface description, section Registers) as a change in metal alone on its frozen base layout, with the model, RTL and testbench changes as patches on a copy of the sources. Release 1.3 holds that change in the RTL and is a new layout, so the patches, their make rules and the ECO's sign-off configuration are no longer in the tree; release 1.2's commit (3335ac0) keeps them, and ``make signoff`` there rebuilds the base, applies the change and signs off both. The scripts of the change stay here as the pattern for the next one:

=============================== ==========================================================================
File                            Role
=============================== ==========================================================================
``cones.py``                    Compares the registers' input cones of two netlists
``map.tcl``                     Mapped release 1.2's change onto spare cells of the routed base and wrote
                                the edited DEF, the change list and the registers that it patched
``timing.tcl``                  Times the new paths of a change at SS and FF on the checks' extraction
=============================== ==========================================================================

No tool computes the patch. The cone comparison lists every register whose input cone differs between the base's netlist and the changed RTL's, and fails unless each register that the mapping patches is among them. For release 1.2's change the eight registers ``u_regs.axi_rdata[15:8]`` each read one more register, the parked flag of their class. ``map.tcl`` built, from the nearest free spares, the decode of a pending ``STATUS`` read from the inverted outputs of ``read_address`` and ``read_pending`` (four AND2, three NAND2, three NOR2 and a BUFx4 that drives the select), an INVx2 beside each parked flag, and an AO21 beside each read data register that adds ``select & parked`` to the register's old next state. Each register's D pin moved to its AO21, and the old net ended on the AO21's B input.

In release 1.2 the route was first laid up to M4, which changed M1 to M4 and V1 to V3 (the frozen check with every layer listed). M2 runs only horizontally and M3 only vertically, so no route turns with fewer layers than M2 and M3, and laid up to M3 the patch routed with no violation. V3 and M4 still change by one via: the old next-state net ``_079249_`` is laid again as a whole, and its old wiring had a VIA34. The change therefore costs seven masks (M1 to M4, V1 to V3); cutting only the wire to the lost pin instead of the whole net would keep V3 and M4.

``make eco-negative-change`` shows the cone comparison failing on a patched register list that names a register whose cone did not change (``tests/cases/eco/cones_unchanged_register.txt``, the netlist compared with itself), and the path timing failing on the base layout, which has no such path. ``make signoff`` runs it and ``make eco-negative``.

A branch start that the held wiring shuts in (the router reports a pin without an access point) is left out, and the scratch session runs again with the next nearest pin of that net, up to four sessions.

Limits
------

- A branch starts on a pin of its net, never on its wiring.
- Branches of one net are routed as separate nets, so they keep the spacing of
  different nets to each other and to their own net's wiring. This can only
  cost room.
- Routing layers above the held patch are not reachable, so a patch that
  cannot close on M2 to ``ECO_TOP_LAYER`` needs a higher setting, which changes
  more masks.
- A net that loses a pin is routed anew as a whole, although only the wire to
  that pin would have to go, so it changes more wire than the change needs.
- The open count compares every pair of shapes of a net. The largest signal
  net of the layout in run r16 (74 pins, 488 shapes) takes 80 ms, but a net
  of thousands of pins would be slow.
- Timing and antennas of the patched layout are left to sign-off.

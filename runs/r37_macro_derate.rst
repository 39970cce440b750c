r37: setup and hold of the memory macros derated at SS
======================================================

The kit has one typical view of each memory macro, and the constraints derated only its delays. This run gave the macros' setup and hold requirements the kit's own SS/TT ratios and timed release 1.5's txbuf layout with them.

The factors come from the setup and hold tables of the kit's SRAM-threshold flops (``make macro_derate``, which fails on a copy of the constraints with the setup factor at 1.10)::

    macro_derate: SS/TT setup_rising: median 1.444 over 8172 entries
    macro_derate: SS/TT hold_rising: median 1.306 over 8051 entries
    macro_derate: FF/TT setup_rising: median 0.711 over 8172 entries
    macro_derate: FF/TT hold_rising: median 0.727 over 8051 entries

The constraints multiply the requirements by 1.44 (setup) and 1.31 (hold) where only the SS libraries are loaded. The FF/TT ratios are below 1, so the typical requirement is the pessimistic one at FF and TT and stays. The layout stages load both corners at once and take the setup factor alone, since the hold factor would pad every fast-corner hold into the macros. The RVT, LVT and SLVT flops give setup ratios of 1.29 to 1.40 and hold ratios of 1.24 to 1.32, so the SRAM-threshold cells are the largest of them.

Release 1.5's txbuf layout was built again from commit a89037f (routed DEF MD5 1294048c, as release 1.4's) and timed by the sign-off command with the new constraints (``signoff run signoff/txbuf.toml --only slack``, 933 s)::

    PASS  slack        54 of 54 items passed, 933 s
    figures: period_ns=1.0667 setup_slack_ns=0.006602 hold_slack_ns=0.007073

The worst slacks through the macros, read from the check's path tables:

=============================== ============= ============= =============
Path, ``func_1000``             SS            TT            FF
=============================== ============= ============= =============
Setup into a macro              +61.5 ps      +206.6 ps     +270.0 ps
Hold into a macro               +79.6 ps      +43.8 ps      +15.9 ps
Setup from a macro              +150.0 ps     +344.0 ps     +451.1 ps
=============================== ============= ============= =============

Every target holds with the derate on txbuf's release 1.5 layout. The new layouts of this release are built and signed off with it. txbuf_north's layout of release 1.5 was not timed this way.

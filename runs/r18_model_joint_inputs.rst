r18: AXI4-Lite hold in the timing models
========================================

On the base layout with spare cells, ``make abstract_timing`` failed on the AXI4-Lite hold at both corners, with every other group within 0.9 ps::

    abstract_timing: ss constraints axi hold: model 41.8 ps against flat 48.3 ps (axi_arvalid to u_regs.stat_class[1]$_SDFFE_PP0P_/D)
    abstract_timing: ss strong axi hold: model 37.3 ps against flat 44.0 ps
    abstract_timing: ff constraints axi hold: model 18.0 ps against flat 21.6 ps
    abstract_timing: ff strong axi hold: model 15.9 ps against flat 19.5 ps

The layout, its extraction and the flat timing were right. The model was written with a hold arc that the layout tool's own timing of the same session does not give.

Diagnosis
---------

The flat path at SS (OpenROAD, checks' extraction) and the wrapper's path through the SS model::

    flat     265.85 input external delay (early cfg_clk at u_regs.ring_base_high[118])
               4.04 axi_arvalid (in), BUFx2 driver, 14.5 ps slew
              28.02 rebuffer24/Y (BUFx6f)      13.89 wire
              41.94 _118349_/Y (AO21x1)         0.23 wire
              15.17 _118351_/Y (OAI22x1)        0.04 wire
             369.17 arrival;  306.70 clock + 8.00 uncertainty + 6.16 hold = 320.85;  slack 48.32
    wrapper  269.81 arrival;    3.62 clock pin + 8.00 uncertainty + 216.37 hold arc = 227.99;  slack 41.82

The arc that the flat path implies at the wrapper's slews (13.4 ps clock, 14.8 ps data) is 306.70 + 6.16 - 3.71 - 99.29 = 209.86 ps, so the model held 6.5 ps too much.

The model was then written again in sessions like the view session, with the same database, extraction and constraints. For every input of the host, AXI4-Lite and scan groups the session's worst hold path gives the arc at zero slews as the required time less the uncertainty and the data delay from the pin. That figure was compared with the first entry of each model table (1,200 arcs at SS, and again at FF). Five arcs were off, and the rest agreed within 0.05 ps:

=================== ====== =========== ============ ===============
Input               Edge   Path (ps)   Model (ps)   Difference
=================== ====== =========== ============ ===============
``axi_arvalid``     rise   211.15      217.71       +6.56
``axi_wvalid``      fall   180.37      193.22       +12.85
``axi_araddr[8]``   rise   178.82      179.93       +1.11
``axi_rready``      rise   178.10      178.54       +0.44
``axi_rready``      fall   166.79      167.09       +0.30
=================== ====== =========== ============ ===============

The candidates were then ruled out in turn:

- The port budget's reference and its value do not enter the arc. With the input delay of ``axi_arvalid`` moved to a plain -clock budget, or 100 ps later, the arc stayed 217.71 ps.
- The derates, the clock latency and the capture register are those of the path report. The falling arc of the same input equals it to 0.01 ps, and the rising one came within 1.1 ps of it once the OAI22 below had a fixed delay. A false path to ``stat_class[1]`` left the arc unchanged, because the model writer leaves out exceptions with -to or -through, as it warns.
- Delays given in place of the calculated ones for ``rebuffer24``, its wire and ``_118349_`` moved path and model by the same amount, with the 6.56 ps gap unchanged. A fixed delay on ``_118351_`` A1 to Y cut the gap to 1.11 ps. The model times this OAI22 about 5.4 ps faster than the path report, and its sharper edge at the register adds 1.1 ps of hold.
- ``_118351_`` has ``axi_arvalid`` on two inputs: A1 through ``_118349_``, and B1 through ``_118314_`` (AND3) and ``rebuffer18766``. By default the layout tool times inputs of a gate that carry one signal as switching together, and the model writer traces each input port alone. With that setting off (tools/README.rst), all 1,200 arcs agree with the path report at SS and at FF, the five above among them.
- Without the case analysis of ``scan_mode`` the gap on ``axi_arvalid`` also closed, but that on ``axi_wvalid`` did not. It depends on the constant at the configuration reset's scan bypass, whose output reaches ``_118349_`` and its neighbours. This dependence is not explained by the tool's help, and it was not needed for the fix.

Release 1.1's model passed with every group within 0.7 ps. Its layout was not rebuilt here, so whether its worst AXI4-Lite hold path also ran through such a gate was not checked.

Fix
---

The view sessions now time every input of a gate on its own just before each model is written (commits cb622fa and 9599952), as OpenROAD does in the flat check and as the chip's timer will. The setting is in tools/, and ``flow/views.tcl`` reads it. The reports of the view sessions are unchanged, and so are the layout, the constraints and the check. The wrapper then reads::

    wrapper  269.81 arrival;    3.62 clock pin + 8.00 uncertainty + 209.82 hold arc = 221.44;  slack 48.37

Results
-------

``make views view_files`` and ``make abstract_timing`` on the layout with spare cells (DEF md5 64f5260e), worst slack of each carried group in ps, model before and after the fix:

======  ======  =====  =====  ========  ========  ======  ========  ======
Corner  Driver  Group  Check  Flat      Before    Diff    After     Diff
======  ======  =====  =====  ========  ========  ======  ========  ======
SS      BUFx2   host   setup  94.4      94.4      -0.0    94.4      -0.0
SS      BUFx2   host   hold   67.7      67.4      -0.3    67.6      -0.1
SS      BUFx2   axi    setup  483.0     483.4     +0.5    483.4     +0.5
SS      BUFx2   axi    hold   48.3      41.8      -6.5    48.4      +0.0
SS      BUFx2   scan   setup  1172.7    1171.8    -0.9    1171.8    -0.9
SS      BUFx2   scan   hold   106.9     106.9     -0.0    106.9     -0.0
SS      BUFx24  host   setup  96.4      96.5      +0.1    96.5      +0.1
SS      BUFx24  host   hold   66.4      66.1      -0.3    66.3      -0.2
SS      BUFx24  axi    setup  483.0     483.4     +0.5    483.4     +0.5
SS      BUFx24  axi    hold   44.0      37.3      -6.6    43.9      -0.1
SS      BUFx24  scan   setup  1172.7    1171.8    -0.9    1171.8    -0.9
SS      BUFx24  scan   hold   105.3     105.2     -0.1    105.2     -0.1
FF      BUFx2   host   setup  311.9     312.0     +0.1    312.0     +0.2
FF      BUFx2   host   hold   20.2      19.9      -0.3    20.1      -0.1
FF      BUFx2   axi    setup  694.3     694.6     +0.3    694.6     +0.3
FF      BUFx2   axi    hold   21.6      18.0      -3.5    21.6      -0.0
FF      BUFx2   scan   setup  1370.4    1370.2    -0.1    1370.2    -0.1
FF      BUFx2   scan   hold   49.5      49.4      -0.0    49.4      -0.0
FF      BUFx24  host   setup  313.1     313.3     +0.2    313.3     +0.2
FF      BUFx24  host   hold   19.3      19.0      -0.3    19.2      -0.1
FF      BUFx24  axi    setup  694.3     694.6     +0.3    694.6     +0.3
FF      BUFx24  axi    hold   19.5      15.9      -3.6    19.4      -0.1
FF      BUFx24  scan   setup  1370.4    1370.2    -0.1    1370.2    -0.1
FF      BUFx24  scan   hold   48.4      48.4      -0.1    48.4      -0.1
======  ======  =====  =====  ========  ========  ======  ========  ======

``abstract_timing: PASS, 24 group checks compared at 2 corners, limit 2.0 ps``. The lanes and the pause port are not carried by a model, as before. The clock arrival and input hold tables of the integration notes were written by the same run.

Not covered
-----------

- The layout stages keep the tool's default for inputs that carry one signal. Its own hold figures can therefore differ from sign-off's on such gates. The view session's path report gave the fall arc of ``axi_arvalid`` as 205.27 ps with the default and 194.03 ps without it.
- The sign-off command was not run on the new views. The layout is unchanged, so its layout checks stand as recorded for this layout.
- The abstract timing check has no negative case for this fault. The models of this layout that were written with the default are its failing input, and they are not kept.

Runs
====

Each row is a run that decided something. Slack is the worst at SS in functional mode (in ``func_1000`` from run r29 on) from the flow's own reports unless the run is a sign-off run; hold is the worst over SS and FF. The records beside this file give the failing paths or report lines, the diagnosis and the fix.

====== ======== ============== ========== ========== ============ ========== ======== ================== ====================================
Run    Commit   Stage reached  WNS (ps)   TNS (ns)   Hold (ps)    Overflow   DRC      Area               Decided
====== ======== ============== ========== ========== ============ ========== ======== ================== ====================================
r01    8cd6523  detail place   +8 / -58   -31.0      not timed    59 edges   not run  13,391 um2 cells   WQ_DEPTH 2; outline to be derived
r02    1b965f8  clock tree     not timed  not timed  not timed    not run    not run  13,748 um2 cells   outline 1:1.6; macro leaf buffers
r03    1b965f8  final          +50        not noted  -12.8 (FF)   0          0        not noted          two-corner repair after global route
r04    1b965f8  final          +11.9      -5.09      +4.2 (FF)    0          0        38,828 um2 total   lanes -6 to -15 ps, three attempts
r05    1b965f8  sign-off       +4.9       0          +2.0 (SS)    0          0        15,566 um2 cells   IR drop and port buffers open
r06    cf1b8ab  sign-off       +2.7       0          +4.4 (FF)    0          0        15,597 um2 cells   port buffers, IR drop 1.77%; recorded
r07    8dcd45a  sign-off       +2.7       0          +4.4 (FF)    0          0        15,597 um2 cells   SIGNOFF PASS, same layout as r06
r08    e886e5f  sign-off       +4.6       0          +3.6 (FF)    0          0        16,164 um2 cells   eight descriptor reads per class; recorded
r09    908de75  sign-off       +4.6       0          +3.6 (FF)    0          0        16,164 um2 cells   SIGNOFF PASS; three mutants answered
r10    62c3f5e  function       not timed  not timed  not timed    not run    not run  not run            rewind failures case; bench, mutants, gates pass
r11    d384088  sign-off       +9.3       0          +6.9 (SS)    0          0        16,222 um2 cells   lane scan taps, 12% slew margin; recorded
r12    491e457  proof, models  not timed  not timed  not timed    not run    not run  not run            read-number proof 101 s; models pass
r13    6051c23  release        +9.3       0          +6.9 (SS)    0          0        16,222 um2 cells   fresh clone, --release: SIGNOFF PASS
r14    09bfd59  sign-off       +6.5       0          +6.1 (SS)    0          0        16,204 um2 cells   port buffers at their pins; models within 0.7 ps; recorded
r15    86e9898  release        +6.5       0          +6.1 (SS)    0          0        16,204 um2 cells   fresh clone, --release: SIGNOFF PASS, make signoff exits 0
r16    889a75e  ECO test       not timed  not timed  not timed    0          0        not noted          metal-only ECO routing holds V4 to M9 at top layer M4
r17    5d3d773  sign-off       +4.8       0          +6.4 (SS)    0          0        16,335 um2 cells   spare cells, frozen base of 1.2; recorded
r18    2891b87  views          not timed  not timed  not timed    not run    not run  not run            models time gate inputs alone; 0.9 ps
r19    1fc9545  ECO sign-off   +4.8       0          +6.4 (SS)    0          0        16,335 um2 cells   STATUS parked flags in metal alone; 7 masks; recorded
r20    3335ac0  release        +4.8       0          +6.4 (SS)    0          0        16,335 um2 cells   fresh clone, --release: base and ECO SIGNOFF PASS, exit 0
r21    3335ac0  power          not timed  not timed  not timed    not run    not run  16,335 um2 cells   power window; 138.6 mW within it
r22    1e10b93  proof          not timed  not timed  not timed    not run    not run  11,137 um2 cells   release 1.2 proof in two steps; direct proof no answer
r23    3141682  final          +8.2       0          +7.0 (SS)    0          0        14,331 um2 cells   gates copied per cluster, trees from ports
r24    2b45a40  sign-off       +6.2       0          +6.9 (SS)    0          0        14,440 um2 cells   SIGNOFF PASS; own cells 35.46 mW in window
r25    956e6ff  release        +6.2       0          +6.9 (SS)    0          0        14,440 um2 cells   fresh clone, --release: SIGNOFF PASS, exit 0
r26    fd2269c  proof          not timed  not timed  not timed    not run    not run  not run            read-number proof on the gated module, 97 s
r27    f0109a4  enable table   not timed  not timed  not timed    not run    not run  11,137 um2 cells   enables as synthesis reads them
r28    d4fec6f  final          +6.5       0          +5.3 (SS)    0          0        14,399 um2 cells   port buffers first at every pin; 50 of 50 spare groups
r29    69919b0  timing         -41.9      -2.25      +6.9 (SS)    0          0        14,440 um2 cells   release 1.3's layout at 1,000 MHz: 137 ends miss at SS
r30    6791770  sign-off       +6.6       0          +7.1 (SS)    0          0        14,529 um2 cells   four closure layouts; repair at 1,000 MHz closes all classes
r31    b997203  sign-off       +6.6       0          +7.1 (SS)    0          0        14,529 um2 cells   three modes; sdc lanes item a tool row; recorded
r32    1a10f03  release        +6.6       0          +7.1 (SS)    0          0        14,529 um2 cells   fresh clone: SIGNOFF OPEN (sdc lanes item), exit 0
r33    d81b096  final, slack   +10.9      0          +7.1 (SS)    not run    0        not noted          recovery all or nothing, any netlist
r34    7c774ba  global route   -27.1      -0.17      not timed    0          not run  not noted          txbuf_north: page-list file to the band's end, SLVT tree
r35    c634af8  sign-off       +2.5       0          +5.0 (SS)    0          0        14,722 um2 cells   txbuf_north N9: power 39.028 mW over the goal; rounds
r36    96bbc1d  release        +1.6       0          +5.2 (FF)    0          0        14,887 um2 cells   fresh clone: txbuf PASS, txbuf_north OPEN (power)
r37    a89037f  slack          +6.6       0          +7.1 (SS)    not run    not run  14,529 um2 cells   macro setup and hold derated at SS: targets hold
r38    d6ff3ca  final, slack   -1.6       -0.002     +6.2 (SS)    0          0        not noted          txbuf_north: descriptor file 54 um off the spine
r39    7ddd393  sign-off       +6.4       0          +7.0 (SS)    0          0        14,714 um2 cells   release 1.6: txbuf PASS, txbuf_north OPEN (power)
r40    b00968c  bench          not timed  not timed  not timed    not run    not run  not run            tags freed 3 to 25 cycles after last beat; bound 148
r41    0b76359  views, models  not timed  not timed  not timed    not run    not run  not run            fast models without SS hold factor; north within 1.1 ps
r42    0aca0f6  release        +6.4       0          +7.0 (SS)    0          0        14,714 um2 cells   fresh clone: txbuf PASS, txbuf_north OPEN (power)
r43    a109aa0  final, DRC     not timed  not timed  not timed    0          35 V7    14,714 um2 cells   V7 columns pulled back at M7 line ends; own via check
r44    e3b6eb6  release        +6.4       0          +7.0 (SS)    0          0        14,714 um2 cells   txbuf 26 passed, 4 audits timed out, passed again
r45    631a54a  sign-off       +6.4       0          +7.0 (SS)    0          0        14,714 um2 cells   txbuf PASS in one run; north DRC 119 of 595 windows
====== ======== ============== ========== ========== ============ ========== ======== ================== ====================================

In r01 the first WNS figure is the core clock and the second the lane outputs with ideal clocks. The TNS of r04 is all on the lane outputs. r02 to r04 ran on the flow scripts as they stood before commit 1b965f8, which holds their final form. The figures of r33 are the sign-off command's slack check on its trial layout, which recovers power unit by unit.

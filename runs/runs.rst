Runs
====

Each row is a run that decided something. Slack is at the SS corner (0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, and hold at the FF corner with 8 ps, both with ideal clocks before the clock tree and propagated clocks after it. The memories have a typical view only, so every figure that passes through them is an estimate. A dash means that the stage did not produce the figure. The commit is the one whose flow and RTL the run used. Overflow is that of a global route, after three congestion rounds where the row says so. ``signoff.csv`` is written by ``signoff run --record``, one line of figures for each run with that flag; the slice's first run there predates the fix of the final stage's patches. The pictures in pictures/ are written by the flow (``flow/place.tcl`` for the slice, ``make top-picture`` for the top by unit) and reduced with ImageMagick.

=======================  =====  ==========  ========  =========  =========  ========  =====  ======  ===================  ==========================
run                      level  stage       WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    cells   area (um2)           record
=======================  =====  ==========  ========  =========  =========  ========  =====  ======  ===================  ==========================
2ec0c17 32 queues        slice  placement   +40.9     0          met        --        --     20,157  13,292 core, 52.5%   slice_placement.rst
7a7e579 42 queues        slice  placement   -11.8     -19        met        --        --     --      13,292 core          slice_placement.rst
a36abf5 42 queues        slice  placement   -6.5      -13.4      +9.7       --        --     23,196  13,292 core, 55.9%   slice_placement.rst
0d5beef RTL fixes        slice  placement   +42.9     0          +9.9       --        --     23,256  13,292 core, 56.3%   slice_placement.rst
0d5beef tree trial       slice  clock tree  +0.1      0          +10.0      --        --     --      --                   slice_placement.rst
e279b63 170 um wide      slice  placement   +42.2     0          +9.7       --        --     23,220  14,138 core, 52.9%   slice_placement.rst
aa6c510 tree trial       slice  clock tree  -84.9     -1,890     +10        --        --     --      58.3%                slice_clock_tree_trial.rst
2a71c06 memory clocks    slice  clock tree  +9.9      0          +10.0      --        --     25,375  14,138 core, 55.2%   slice_route.rst
2a71c06 split nets       slice  global rte  -9.7      -243.8     +9.5       0         --     25,558  14,138 core, 55.3%   slice_route.rst
4b409df first top        top    placement   -414.3    -6,906.6   +10.3      --        --     53,125  156,921 core, 76.6%  top_placement.rst
f5d550e RTL fixes        top    placement   +42.0     0          +10.1      --        --     51,954  156,921 core, 76.5%  top_placement.rst
e279b63 170 um slices    top    placement   +41.1     0          +10.4      --        --     52,415  165,873 core, 76.6%  top_placement.rst
e279b63 3 rounds         top    global rte  --        --         --         22,206    --     --      --                   top_route_trial.rst
3dd9429 notify regions   top    placement   +26.9     0          +9.8       2,435     --     --      --                   top_route_trial.rst
b89953d M2 0.25 M3 0.15  slice  clock tree  +9.9      0          +10.0      --        --     --      14,138 core, 55.2%   slice_route.rst
b89953d M2 0.25 M3 0.15  slice  global rte  -95.9     -25,860.7  -18.8      0         --     --      14,138 core, 55.5%   slice_route.rst
b89953d M2 0.25 M3 0.15  slice  det. route  -131.7    -44,644.4  -10.6      --        5      --      --                   slice_route.rst
6c9e00d ECO stage        slice  ECO         -71.6     -6,959.7   -1.3       --        21     25,794  --                   slice_route.rst
7cbd7c8 sign-off         slice  final       -71.6     -6,960     -1.3       --        21     25,794  14,138 core          slice_route.rst
d8a5075 spine, 3 rounds  top    placement   --        --         --         103       --     --      --                   top_route.rst
6d01953 gates split      top    placement   +41.2     0          +10.8      --        --     52,066  173,848 core, 73.1%  top_route.rst
6d01953 tree, 3 rounds   top    clock tree  -164.8    -7,729.8   +9.5       261       --     59,571  173,848 core, 73.7%  top_route.rst
6d01953 gates split      top    global rte  -131.3    -56,990.6  -59.4      0         --     63,177  173,848 core, 73.9%  top_route.rst
2e33768 fixes            slice  global rte  -32.9     -177.5     +10.0      0         --     --      --                   slice_route.rst
6843244 fifth run        slice  det. route  -87.2     -27,517.5  +0.2       --        20     --      --                   slice_route.rst
6843244 fifth run        slice  ECO         -116.6    -23,101.2  -11.1      --        4      26,001  --                   slice_route.rst
cbf71c7 slew repair      slice  final       -94.3     -12,794.7  +4.3       --        9      26,001  14,138 core          slice_route.rst
6843244 first routed     top    global rte  -122.2    -872.0     +5.1       0         --     61,596  173,848 core, 73.8%  top_route.rst
6843244 first routed     top    det. route  -182.9    -1,944.0   -46.0      --        0      61,596  --                   top_route.rst
84beee3 hold ECO         top    final       -179.5    -1,768.3   +0.6       --        0      63,241  173,848 core         top_route.rst
84beee3 flat timing      top    final       -124.5    -86,638.1  -25.6      --        --     --      --                   top_route.rst
90315a8 frozen RTL       top    clock tree  +2.6      0          +9.3       --        --     60,897  173,848 core, 73.7%  top_route.rst
90315a8 frozen RTL       top    global rte  -60.4     -123.7     -0.6       0         --     --      --                   top_route.rst
e9640d6 frozen RTL make  top    clock tree  +6.8      0          +9.6       --        --     --      --                   top_route.rst
e9640d6 frozen RTL make  top    global rte  -42.6     -74.3      +8.0       0         --     --      --                   top_route.rst
e9640d6 frozen RTL make  top    final       -158.5    -16,783.4  -2.0       --        0      62,661  173,848 core         top_route.rst
a8fecc7 second ECO       top    final       -79.1     -2,432.1   -0.3       --        0      62,644  173,848 core         top_route.rst
cf23b67 reset copies     slice  placement   +40.2     0          +10.2      --        --     23,849  14,138 core, 53.4%   slice_route.rst
cf23b67 reset copies     slice  clock tree  +9.7      0          +10.0      --        --     25,758  14,138 core, 55.4%   slice_route.rst
cf23b67 reset copies     slice  global rte  -30.7     -477.6     +9.7       0         --     26,576  14,138 core, 55.9%   slice_route.rst
cf23b67 reset copies     slice  det. route  -119.6    -14,018.7  +5.1       --        130    --      --                   slice_route.rst
cf23b67 reset copies     slice  final       -77.9     -8,641.7   -1.5       --        197    26,668  14,138 core          slice_route.rst
6649cf5 select spread    slice  placement   +43.4     0          +10.3      --        --     23,933  14,138 core, 53.4%   slice_route.rst
6649cf5 select spread    slice  clock tree  +3.0      0          +10.1      --        --     25,987  14,138 core, 55.5%   slice_route.rst
6649cf5 select spread    slice  global rte  -164.6    -6,493.2   -1.2       0         --     26,849  14,138 core, 56.0%   slice_route.rst
8c4c86a padded selects   slice  placement   +40.5     0          +10.2      --        --     23,849  14,138 core, 53.4%   slice_route.rst
8c4c86a padded selects   slice  clock tree  +9.0      0          +10.0      --        --     25,758  14,138 core, 55.4%   slice_route.rst
0c845a3 eighth run       slice  global rte  -55.7     -1,350.8   +3.1       0         --     26,815  14,138 core, 56.0%   slice_route.rst
0c845a3 eighth run       slice  det. route  --        --         --         --        0      --      --                   slice_route.rst
0c845a3 eighth run       slice  final       -65.7     -3,790.7   -4.6       --        3      26,970  14,138 core          slice_route.rst
8c4c86a rows cut         top    placement   +42.6     0          +9.5       --        --     54,252  173,848 core, 73.2%  top_route.rst
8c4c86a rows cut         top    clock tree  -19.4     -19.4      +9.7       --        --     59,994  173,848 core, 73.7%  top_route.rst
f45758d bridge fix       top    placement   -67.2     -284.2     +9.2       --        --     55,888  173,848 core, 73.5%  top_route.rst
f45758d bridge fix       top    clock tree  -190.5    -36,040.8  +9.7       --        --     63,138  173,848 core, 74.1%  top_route.rst
8c4c86a rows cut         top    global rte  -35.4     -59.8      +1.6       0         --     62,318  173,848 core, 73.8%  top_route.rst
70d1b37 kept guides      slice  final       -57.2     -10,636.3  +6.9       --        1      26,970  14,138 core          slice_route.rst
54d6dc4 rows cut         top    final       -93.8     -956.6     -2.9       --        0      62,845  173,848 core         top_route.rst
32e3e5a merge boxes      top    placement   +40.6     0          +9.5       --        --     55,510  173,848 core, 73.2%  top_route.rst
32e3e5a merge boxes      top    clock tree  -50.8     -94.4      +10.0      --        --     61,273  173,848 core, 73.8%  top_route.rst
32e3e5a merge boxes      top    global rte  -55.9     -214.3     +8.4       0         --     65,035  173,848 core, 74.0%  top_route.rst
32e3e5a merge boxes      top    det. route  --        --         --         --        0      --      --                   top_route.rst
f7cb318 merge boxes      top    final       -94.0     -1,118.3   -8.0       --        0      67,020  173,848 core         top_route.rst
47d25ed own tree         slice  clock tree  +11.2     0          +10.0      --        --     25,087  14,138 core, 54.5%   slice_route.rst
47d25ed own tree         slice  global rte  -9.4      -73.1      +7.3       0         --     26,050  14,138 core, 55.1%   slice_route.rst
47d25ed own tree         slice  det. route  --        --         --         --        2      --      --                   slice_route.rst
47d25ed own tree         slice  final       -46.5     -5,796.6   +7.3       --        2      26,183  14,138 core          slice_route.rst
c8673d5 trunk and taps   top    clock tree  -5.8      -11.3      +10.0      --        --     60,875  173,848 core, 73.8%  top_clock_rework.rst
f22b90e ECO, half slew   slice  ECO         -48.5     -3,602.2   +6.3       --        96     --      --                   slice_route.rst
82858cc half slew        slice  clock tree  +10.0     0          +10.0      --        --     --      14,138 core, 55.3%   slice_route.rst
82858cc half slew        slice  global rte  -42.7     -673.7     +8.2       0         --     --      14,138 core, 56.5%   slice_route.rst
82858cc half slew        slice  final       -60.0     -5,066.4   +6.6       --        8      --      14,138 core          slice_route.rst
c0760c3 new tree+grid    top    clock tree  +5.9      0          +10.0      --        --     --      173,848 core         top_clock_rework.rst
c0760c3 new tree+grid    top    global rte  -68.1     -316.6     +7.1       0         --     --      173,848 core         top_clock_rework.rst
c0760c3 new tree+grid    top    final       -124.9    -5,528.7   +2.2       --        0      --      173,848 core         top_clock_rework.rst
3518206 changed nets     slice  ECO         -79.1     -11,266.5  +8.3       --        331    --      14,138 core          slice_route.rst
99b7139 half slew        top    clock tree  -0.2      -0.2       +10.0      --        --     59,859  173,848 core, 73.8%  top_clock_rework.rst
99b7139 half slew        top    global rte  -101.0    -302.4     -70.3      0         --     62,406  173,848 core, 74.0%  top_clock_rework.rst
99b7139 half slew        top    det. route  --        --         --         --        0      --      --                   top_clock_rework.rst
b7ed10e gate sizing      top    ECO         -137.5    -6,425.8   +2.2       --        0      58,308  173,848 core         top_clock_rework.rst
584e3af write stage      slice  placement   +39.3     0          +10.0      --        --     25,374  14,138 core, 53.09%  slice_route.rst
584e3af write stage      slice  global rte  -35.4     -62.5      +6.7       0         --     --      14,138 core          slice_route.rst
370daa2 write stage      slice  det. route  -66.4     -1,178.5   +5.4       --        34     --      14,138 core          slice_route.rst
370daa2 write stage      slice  final       -22.4     -197.2     +9.5       --        64     26,918  14,138 core          slice_route.rst
aa48893 config reg.      slice  det. route  -65.1     -4,389.7   +6.0       --        76     25,662  14,138 core, 53.43%  slice_route.rst
1d4e4e0 ECO margins      slice  final       +7.9      0          +7.5       --        16     26,681  14,138 core          slice_route.rst
584e3af write stage      top    global rte  -204.8    -379.5     -30.9      0         --     --      173,848 core         top_clock_rework.rst
1d4e4e0 write stage      top    final       -100.7    -490.8     -12.0      --        0      --      173,848 core         top_clock_rework.rst
a588d8a fix stage        slice  final       +7.9      0          +7.5       --        5      26,681  14,138 core          slice_route.rst
2a73ce3 via stacks out   slice  final       +7.9      0          +7.5       --        0      26,681  14,138 core          slice_route.rst
a588d8a fix trial        top    fix route   -77.4     -162.7     -19.7      --        1,943  --      173,848 core         top_fix.rst
f2be460 scan false       top    final       -71.4     -274.9     -12.0      --        0      --      173,848 core         top_fix.rst
2bb8a9f fix, floor 0     top    final       -22.9     -89.1      met        --        0      --      173,848 core         top_fix.rst
a0d19e6 fix stage        top    final       -73.0     -207.0     met        --        0      --      173,848 core         top_fix.rst
24b067c port buffers     top    final       -19.2     -59.7      +9.5       --        --     --      173,848 core         top_fix.rst
e026f78 touch-up 20 ps   top    final       -1.8      -1.8       +9.5       --        --     --      173,848 core         top_fix.rst
7af32db touch-up 40 ps   top    final       +6.4      0          +9.5       --        0      --      173,848 core         top_fix.rst
45cac9f flush count      slice  placement   +41.1     0          +10.2      --        --     --      14,138 core, 53.9%   mended_rtl.rst
321798c flush tail       slice  placement   +40.1     0          +10.3      --        --     23,335  14,138 core, 53.2%   mended_rtl.rst
321798c flush tail       slice  clock tree  +10.9     0          +9.9       --        --     25,306  14,138 core, 54.9%   mended_rtl.rst
321798c flush tail       slice  global rte  -7.4      -8.6       -2.5       0         --     --      --                   mended_rtl.rst
321798c flush tail       slice  det. route  --        --         --         --        0      --      --                   mended_rtl.rst
7105a10 flush tail       slice  ECO         +8.6      0          +8.6       --        65     --      --                   mended_rtl.rst
7105a10 flush tail       slice  final       +8.6      0          +8.6       --        0      26,362  14,138 core          mended_rtl.rst
8bf8e2f lane window      top    placement   +42.3     0          +10.7      --        --     --      173,848 core, 73.3%  mended_rtl.rst
8bf8e2f lane window      top    clock tree  +10.5     0          +9.6       --        --     --      173,848 core         mended_rtl.rst
8bf8e2f 3 rounds         top    clock tree  --        --         --         362       --     --      --                   mended_rtl.rst
8420922 notify box       top    placement   +42.9     0          +11.0      --        --     --      173,848 core         mended_rtl.rst
8420922 3 rounds         top    clock tree  +8.6      0          +10.0      117       --     --      173,848 core         mended_rtl.rst
8420922 notify box       top    global rte  +1.2      0          -17.5      0         --     --      173,848 core         mended_rtl.rst
8420922 notify box       top    det. route  -67.8     -1,516.9   -6.4       --        0      --      173,848 core         mended_rtl.rst
8420922 notify box       top    ECO         -26.1     -101.2     +2.5       --        0      --      173,848 core         mended_rtl.rst
8420922 notify box       top    final       -2.4      -2.4       +8.8       --        0      --      173,848 core         mended_rtl.rst
44312b3 launch swap      top    final       +13.6     0          +8.8       --        0      --      173,848 core         mended_rtl.rst
44312b3 sign-off         top    sign-off    +13.6     0          +8.5       --        0      45,970  10,534 cells         mended_rtl.rst
7543e76 rev B ECO        top    rev B ECO   -13.6     -41.9      +7.6       --        0      --      173,848 core         top_revb.rst
7543e76 rev B touch-up   top    sign-off    +3.9      0          +7.6       --        0      --      10,566 cells         top_revb.rst
2556e7b provisional      top    det. route  -52.3     -790.3     -7.4       --        0      --      173,848 core         top_revb.rst
a22abb9 rev B trial      top    rev B ECO   -52.1     -293.7     -7.4       --        0      57,733  173,848 core         top_revb.rst
0e915e2 clock trim       top    fix         +9.8      0          +8.8       --        0      --      173,848 core         clock_trim.rst
0e915e2 sign-off         top    sign-off    +9.8      0          +8.6       --        0      45,970  10,534 cells         clock_trim.rst
0e915e2 rev B ECO        top    rev B ECO   -13.7     -43.4      +8.8       --        0      --      173,848 core         top_revb.rst
0e915e2 rev B sign-off   top    sign-off    +1.3      0          +8.8       --        0      --      10,566 cells         top_revb.rst
e7f6460 tree baseline    slice  global rte  -7.4      -8.6       -2.5       0         --     26,260  14,138 core, 55.8%   slice_tree_trial.rst
e7f6460 tree trial 8     slice  global rte  -25.3     -168.6     +9.6       0         --     25,782  14,138 core, 55.6%   slice_tree_trial.rst
e7f6460 release run      slice  sign-off    +8.6      0          +1.9       --        0      26,362  14,138 core, 55.9%   release_run.rst
e7f6460 release run      top    global rte  +1.2      0          -2.0       0         --     --      173,848 core         release_run.rst
e7f6460 release run      top    det. route  --        --         --         --        0      --      173,848 core         release_run.rst
e7f6460 release run      top    ECO         -26.1     -101.2     +2.5       --        0      --      173,848 core         release_run.rst
e7f6460 trunk t0         top    global rte  -73.3     -3,652.2   --         66        --     --      173,848 core         clock_trunk_trial.rst
e7f6460 trunk t2         top    global rte  -92.1     -3,429.8   --         64        --     --      173,848 core         clock_trunk_trial.rst
=======================  =====  ==========  ========  =========  =========  ========  =====  ======  ===================  ==========================

Function runs:

=====================  =====================================================  ============================================
run                    result                                                 record
=====================  =====================================================  ============================================
trial synthesis        21,858 cells at 42 queues, nearest 22,000              queues_per_slice.rst
bench, 926daf8         12 of 12 runs pass, 2.0 completions per cycle, 12      lane_balance.rst
lane seeds, bbd3e79    60 of 60 workload seeds at 2.000 (29 of 60 before)     lane_balance.rst
mutants, 926daf8       both levels within the bars, 11 survivors              mutants.rst
coverage, 6a4a5c8      lines 100% both, branches 97.7% slice, 99.1% top       coverage.rst
scan shift, a1c6e20    40 of 40 chains, slice after its tree and placed top   scan_shift.rst
top gatesim, 90315a8   12 of 12 runs from every start (0 of 12 before)        top_gatesim.rst
mutants, b77af77       slice 29 of 30 and 20 of 20, top 30 of 30, 20 of 20    mutants.rst
mutants, 6cb4247       slice 29 of 30 and 19 of 20, top 30 of 30, 20 of 20    mutants.rst
read reset, 4adda30    137 of 137 reads whole, cfg_ack rises in 33 resets     read_reset.rst
read reset, f45758d    resets run passes, echo assertion fails on old bridge  read_reset.rst
top cov+mut, f45758d   lines 100%, branches 99.1%, mutants 100% and 100%      read_reset.rst
slice scan, 0c845a3    4 of 4 chains on the eighth slice run's netlist        slice_route.rst
coverage, a3a4ecf      lines 100% both, branches 97.7% slice, 99.1% top       coverage.rst
mutants, 5434e22       slice 29 of 30 and 20 of 20; top (a3a4ecf) 30 of 30    mutants.rst
=====================  =====================================================  ============================================

Top power grid and IR drop
==========================

The sign-off of the top of record (``signoff run signoff/moire_cqe.toml``, routed top of commit f7cb318 on the slice of record) failed its IR check with the slices' power taken from the slice's own sign-off run, 63.29 mW a slice:

    drop/VDD  2.153 % (at most 1.5), 15.1 mV at u_slice_1 (96.7, 48.33)
    drop/VSS  2.119 % (at most 1.5), 14.8 mV at u_slice_5 (460.252, 48.334)

Cause
-----

The analysis feeds the block over the whole length of its M7 pin straps, so M7 itself drops nothing. A slice is one instance, and its current (90.4 mA on each rail) enters every one of its 38 M5 supply straps at a single node on the slice's centre line (y = 48.33 um for the south row, 187.65 um for the north row). The current files of the run show about 2.6 mA for each strap there, split between the two nearest M6 straps (``ir/VDD.current.csv``, strap at x = 77.26 um):

    M5,77.2600,45.5840,M5,77.2600,48.3300,1.288e-03
    M5,77.2600,48.3300,M5,77.2600,50.9840,1.329e-03

The M6 pairs over the slices are 5.4 um apart, and the centre line fell midway between two of them. Each half of that current therefore ran 2.7 um along the slice's 0.12 um M5 strap (about 10.6 ohm at 0.463 ohm per square) before it reached a V5 via, which is about 13.6 mV of the 15.1 mV. The two M6 straps beside the centre line carried the rest of the drop (about 2 mV, at up to 1.25 mA a segment between the M7 straps), and the V6 arrays of 28 cuts under 0.4 mV. Nothing of the slice's current passes through the spine's rails, and the worst drop at a top cell (6.0 mV in the spine at x = 275 um) was the same as in the earlier top without slice power.

Fix
---

``flow/moire_cqe/pdn.tcl`` adds one M6 pair across each slice row, centred on the row's middle as the slice instances give it, with the width and spacing of the other pairs. Each rail's strap then lies 0.192 um from the centre line. Every other strap and via is unchanged, and the new vias are the same V5, V6 and M3 to M6 stacks as before, spaced at least 1.7 um from the next pair. Placement is not touched. The two pairs take 0.672 um of M6 in each slice row, about 0.9% of the M6 tracks over the slices and none in the spine. In the routed top of record, 2 of its 13,197 M6 signal segments lie in the new strap bands.

Measurement
-----------

The grid was measured on a copy of the routed top of record (``6_final.odb``) whose supply wires and pins were removed and built again with the new ``flow/moire_cqe/pdn.tcl``. The signal wiring was left as routed, so that database is not routable as it stands (it has the 2 segments above over the new straps), and it was judged by the IR check alone: ``signoff run`` with a copy of ``signoff/moire_cqe.toml`` whose ``files.odb`` names it, ``--only ir``. The check runs the layout export, extraction, the workload simulation and the power check first, and it takes each slice's power from the slice's own run under ``build/signoff/cqe_slice``, which was copied with the slice views of record. Power was 518 mW, as in the run of record.

=========================  ===============================  ==============================
figure                     grid of record                   centre pairs added
=========================  ===============================  ==============================
VDD drop, block            2.153% (15.1 mV, ``u_slice_1``)  0.860% (6.02 mV, spine cell)
VSS drop, block            2.119% (14.8 mV, ``u_slice_5``)  0.847% (5.93 mV, spine cell)
VDD drop at worst slice    2.153%                           0.58% (4.06 mV, ``u_slice_1``)
VSS drop at worst slice    2.119%                           0.59% (4.10 mV, ``u_slice_5``)
M6 pairs over a slice row  16                               17
=========================  ===============================  ==============================

The worst point of the block is now the spine cell ``wire24928`` at (275.3, 118.3), where the drop is the same as before. The pdn stage itself (``flow/pdn.tcl`` on the top of record's floorplan) passes its grid check, and its M6 straps differ from the stage of record only by the four new straps.

Not run
-------

No placement, route or DRC was run on the new grid. The new vias repeat arrays that passed DRC on the top of record, but the deck has not seen them. The IR check of the top of record stays open until the top is built again with this grid. The analysis feeds the M7 straps over their whole length, and the chip's M8 feed every 50 um that the specification assumes has not been analysed.

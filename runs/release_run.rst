Release run from an empty build
===============================

The build machine was replaced, and the build folder began empty. ``make signoff`` was started at 00:23 on a clean checkout of commit e7f6460, whose ``scripts/signoff.sh`` runs each level's sign-off beside the next level's layout and the own checks beside the last sign-off runs. Four minutes earlier, ``make slice-final slice-abstract slice-gds`` and ``make top-synth`` had been started on the same checkout. The first was stopped during the slice's global placement, and the second finished. The release run therefore found both synthesized netlists and the slice's floorplan and power grid current by their content hashes, and it built every later stage itself. Thread counts are those of the flow's settings, as in the runs of record.

Slice
-----

Every stage of the slice gave the same figures as the slice of record (run record "Layout of the mended RTL", section "Slice run"). The LEF is the same file (md5 23786bcf), and ``runs/signoff.csv`` was left unchanged by the sign-off's ``--record``, since its 14 figures came out the same.

=============  ========  =========  ==========  ==========  ========  ===============================
stage          WNS (ps)  TNS (ps)   hold (ps)   violations  finished  against the record
=============  ========  =========  ==========  ==========  ========  ===============================
placement      +40.1     0          +10.3       --          00:27     same
clock tree     +10.9     0          +9.9        --          00:30     same
global route   -7.4      -8.6       -2.5        0 overflow  00:53     same
det. route     --        --         --          0           01:51     same count, 58 minutes
ECO            +8.6      0          +8.6        65          02:57     same (-49.0 ps before repair)
fix            +8.6      0          +8.6        0           03:09     same, one round
views, GDS     --        --         --          --          03:13     LEF identical
=============  ========  =========  ==========  ==========  ========  ===============================

``signoff run signoff/cqe_slice.toml -j 4 --record`` ran beside the top's layout from 03:13 and ended **SIGNOFF PASS** with 28 checks passed after 56 minutes: setup +8.6 ps at SS, hold +1.9 ps at FF, power 64.03 mW at TT, IR drop 0.337%, mutants 96.7% (29 of 30) and control 100%, lines 100% and branches 97.8%, no router violation, LVS and DRC passed.

Top
---

The top's layout started at 03:13 on the new slice views. The stages that had ended when this record was written:

=============  ===========================================  ========  ===========================
stage          figures                                      finished  against the record
=============  ===========================================  ========  ===========================
synthesis      49,093 cells                                 00:19     same
placement      SS setup +42.9 ps, FF hold +11.0 ps          03:26     not recorded for this floorplan
clock tree     SS setup +8.6 ps, FF hold +10.0 ps           03:36     not recorded for this floorplan
global route   SS setup +1.2 ps, hold -2.0 ps; FF hold      04:36     same, 17 congestion rounds
               -17.5 ps, no overflow
det. route     0 violations after 7 iterations, 27,495      05:31     same
               after the first
ECO            extracted before repair: SS setup -67.8 ps,  06:49     same
               FF hold -6.4 ps; after its route: SS setup
               -26.1 ps, TNS -101.2 ps, FF hold +2.5 ps
fix, repair    696 edits; on estimates SS setup +7.1 ps,    --        same
               FF hold +10.0 ps; its route's first pass
               left 27,757 violations
=============  ===========================================  ========  ===========================

The record gives the placement and tree figures of the first start on the mended RTL only, before the regions of ``flow/moire_cqe/regions.tcl`` were widened, so those two rows have nothing to compare with. The global route stage's closing lines are the record's to the tenth of a picosecond::

    Timing at ss: setup worst 1.2 ps, total 0.0 ps; hold worst -2.0 ps, total -2.0 ps
    Timing at ff: setup worst 222.4 ps, total 0.0 ps; hold worst -17.5 ps, total -17.5 ps

What was not run
----------------

The rest of the top's fix stage (its route rounds, touch-up and clock trim), its final stage, views and GDS, rev B, the sign-off runs of the top and rev B, and the own checks had not ended when this record was written. The session that ran them ends all runs when it stops, and the build folder may or may not survive into the next session. The figures of the top and rev B elsewhere in the documents therefore still come from databases of the earlier build folder, which no longer exists.

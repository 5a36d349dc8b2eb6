DRC windows of release 1.2
==========================

Release 1.2 is the layout of ECO 1, the metal-only ECO on the base layout
that gates each scan output with ``scan_en`` through spare AND2 cells.
``signoff`` runs the flow's DRC deck on 98 of the die's 486 windows of about
10 um (54 columns by 9 rows) in one draw, and ``--seed`` draws others. This
record gives the draws that were run on the layout of ``make eco1`` at commit
25055e5, the windows that they covered, and the windows that stay unchecked.

Choice of draws
---------------

The windows of a draw depend on its seed, and the draws are far from
uniform. To choose the seeds, ``signoff run signoff/vrast_eco1.toml --only drc
--seed N -j1`` was started for the default draw and for seeds 1 to 43, each
run was stopped as soon as it had written its 98 clips, and every clip was
placed with the window function of ``scripts/drc_windows.py``. These 44 draws
together reach 405 windows. The other 81 are reached by none of them, most
in the four southern rows (57), where the macros stand, and at the east end
(28 in columns 40 to 53).
Each full draw later covered exactly the windows that its seed had shown in
this screening.

A later session screened seeds 44 to 102 the same way, one at a time beside
other runs. They reach 49 more windows, so the 103 screened draws together
reach 454 windows. The other 32 are reached by none of them. 24 of those
lie in the four southern rows, 5 in the northern rows of columns 43 to 48
and 3 in columns 1 to 4. That session ran 15 more full draws, draws 7 to 21
below, in the same greedy order until its time ran short. Seeds 82 and 99
were drawn out of that order, at four cores each, because each is the only
screened seed that reaches one of the ECO's wire windows.

ECO 1 routed 48 nets again, as its log reads::

    eco1: 48 nets to route again: _009774_ net10902 net10903 ... spare_036_low spare_039_low

The bounding boxes of these nets' wires in the ECO's final DEF overlap 117
windows in columns 17 to 35, and the wires, vias and patches themselves lie
in 82 of them. No other net's routing differs from the base's final DEF. The
seeds were then taken greedily, first by the ECO windows that they add and
then by all new windows, and each was run in full with ``signoff run
signoff/vrast_eco1.toml --only drc --seed N``.

Results
-------

The DRC check passed in every draw, with no judged marker, and each run
ended SIGNOFF PARTIAL since it ran that check alone. Each draw held the GDS
to the database and ran the deck's 258 rules. The first draw reads::

    PASS  drc          3 of 3 items passed, 4051 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128, fakeram_256x64
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 84688 markers lie in 15 rules that stock blocks break too, and are not judged

===== ======= ===== ======= =========== =========== ============== =====
draw  seed    cores minutes new windows ECO windows judged markers check
===== ======= ===== ======= =========== =========== ============== =====
1     8       2     68      98          36          0              pass
2     12      2     56      65          20          0              pass
3     35      2     58      43          16          0              pass
4     25      2     59      32          9           0              pass
5     default 2     63      23          6           0              pass
6     33      4     33      13          4           0              pass
7     34      2     58      15          2           0              pass
8     10      2     61      12          2           0              pass
9     43      2     59      9           2           0              pass
10    30      2     58      7           2           0              pass
11    64      2     60      9           2           0              pass
12    27      2     66      9           1           0              pass
13    39      2     68      8           1           0              pass
14    53      2     70      8           1           0              pass
15    9       2     67      7           1           0              pass
16    18      2     66      2           1           0              pass
17    51      2     66      3           1           0              pass
18    1       2     65      4           1           0              pass
19    19      2     67      3           0           0              pass
20    99      4     33      6           1           0              pass
21    82      4     34      2           1           0              pass
===== ======= ===== ======= =========== =========== ============== =====

Draws 1 to 5 ran two at a time, and draws 7 to 21 three or four at a time
beside other runs. The ECO windows column counts the ECO's box windows that the draw added.
``make drc-windows`` over the 21 draws reads::

    drc windows: build/signoff/drc_seed_8/drc: 98 windows, 98 new, 98 covered in all
    drc windows: build/signoff/drc_seed_12/drc: 98 windows, 65 new, 163 covered in all
    drc windows: build/signoff/drc_seed_35/drc: 98 windows, 43 new, 206 covered in all
    drc windows: build/signoff/drc_seed_25/drc: 98 windows, 32 new, 238 covered in all
    drc windows: build/signoff/drc_seed_default/drc: 98 windows, 23 new, 261 covered in all
    drc windows: build/signoff/drc_seed_33/drc: 98 windows, 13 new, 274 covered in all
    drc windows: build/signoff/drc_seed_34/drc: 98 windows, 15 new, 289 covered in all
    drc windows: build/signoff/drc_seed_10/drc: 98 windows, 12 new, 301 covered in all
    drc windows: build/signoff/drc_seed_43/drc: 98 windows, 9 new, 310 covered in all
    drc windows: build/signoff/drc_seed_30/drc: 98 windows, 7 new, 317 covered in all
    drc windows: build/signoff/drc_seed_64/drc: 98 windows, 9 new, 326 covered in all
    drc windows: build/signoff/drc_seed_27/drc: 98 windows, 9 new, 335 covered in all
    drc windows: build/signoff/drc_seed_39/drc: 98 windows, 8 new, 343 covered in all
    drc windows: build/signoff/drc_seed_53/drc: 98 windows, 8 new, 351 covered in all
    drc windows: build/signoff/drc_seed_9/drc: 98 windows, 7 new, 358 covered in all
    drc windows: build/signoff/drc_seed_18/drc: 98 windows, 2 new, 360 covered in all
    drc windows: build/signoff/drc_seed_51/drc: 98 windows, 3 new, 363 covered in all
    drc windows: build/signoff/drc_seed_1/drc: 98 windows, 4 new, 367 covered in all
    drc windows: build/signoff/drc_seed_19/drc: 98 windows, 3 new, 370 covered in all
    drc windows: build/signoff/drc_seed_99/drc: 98 windows, 6 new, 376 covered in all
    drc windows: build/signoff/drc_seed_82/drc: 98 windows, 2 new, 378 covered in all
    drc windows: 378 of 486 covered, 108 left

The draws covered 110 of the 117 ECO windows, and 80 of the 82 that hold
the ECO's wires.

Not checked
-----------

108 windows of the 486 were not checked by the deck on this layout.
7 of them lie in the bounding boxes of the ECO's nets, and 2 of
those hold the ECO's wires, parts of the long scan-chain nets across the
southern rows. No screened seed reaches these ECO windows, all in rows 0
to 3 of columns 27 to 31. Of the 103 screened seeds, none reaches 32 of the
die's windows.

The detailed router's own check is what stands in for the unchecked
windows. The ECO's incremental route ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

That check judges the technology LEF's rules only, not the deck's. Seeds
above 102 were not screened. The deck does not judge the 15 or 16 rules that
stock blocks break too, which held 83,273 to 88,657 markers per draw, and it
reads the SRAM macros as their LEF pins.

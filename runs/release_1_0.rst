Release 1.0 from a clean checkout
=================================

Purpose
-------

Release 1.0 is the first commit whose ``make signoff`` also builds and checks
the hand-off views. Until commit 3422473 the views were built beside the flow,
and the LEF abstract and the timing models were not committed, so sign-off
had nothing to compare them with. From that commit on, ``make signoff``
writes every view after the project's own layout checks, runs the LEF and
Liberty checks and their bad cases, compares the committed pin order with the
final layout, and only then starts the whole sign-off run, whose rebuilt
check holds ``views/`` equal to the views just built.

Runs
----

The release was made on commit 558f565, checked out afresh with an empty
``build/`` at 8 threads. The flow rebuilt the final layout through the ECO
stage in about 3.5 minutes, and its final DEF, netlist and database are
byte-identical to those of route_07. The views written from it are
byte-identical to the ones committed in ``views/``.

``make signoff`` took 78 minutes and ended with every check passed::

    signoff: views passed
    signoff: views-lef passed
    signoff: views-liberty passed
    signoff: pin-order passed
    signoff: signoff passed
    signoff: failed: none
    16 passed, 0 failed

    LEF PINS PASS: 915 signal pins, SIZE and obstructions as the DEF and the frozen die
    liberty: worst time difference 0.621 ps (FF scan_out[0] late output ps), bound 2.0 ps
    SIGNOFF PASS vrast: 30 passed; not applicable: frozen, antenna, levels, faults

The whole sign-off run inside it took 54 minutes at 4 cores. The release run,
``signoff run signoff/vrast.toml --release -j 4``, ran on the same build in
a folder of its own, beside the run of ``make signoff``, and took 57 minutes::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 3358 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 84967 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vrast: 30 passed; not applicable: frozen, antenna, levels, faults

A third whole run with ``--record`` on the same build renewed
``runs/signoff.csv``, since a release run compares with the record and does
not write it. It took 55 minutes, ended ``SIGNOFF PASS vrast: 29 passed``
with the record check not applicable, and wrote the same 21 figures as the
route_07 run, so the file did not change.

DRC windows
-----------

The deck of every whole run draws 98 of the die's 486 windows of 10 um with
its default seed. Six more draws on the same layout, ``signoff run
--only drc`` with seeds 2 to 7, passed too, with no marker outside the 15
rules that stock blocks also break. Each took 17 to 18 minutes at 3 or 4
cores. The draws may overlap, so at most 686 window checks fell on the 486
windows, and some windows of the die may not have been checked at all.

Result
------

========================================= ============== ==============
figure                                    route_07 run   release 1.0
========================================= ============== ==============
checks passed                             28             30
rebuilt check                             not applicable 4 of 4
record check                              not applicable 23 of 23
setup WNS, SS                             +14.9 ps       +14.9 ps
hold WNS, FF                              +7.7 ps        +7.7 ps
clock slew at TT                          30.9 ps        30.9 ps
port registers from mean arrival, SS      19.8 ps        19.8 ps
IR drop, worst rail                       1.71%          1.71%
RTL compare points on random cycles       1,094          1,094
DRC windows, default seed                 98 of 486      98 of 486
own checks in ``make signoff``            9              16
========================================= ============== ==============

The RTL check left 1,094 of 41,367 compare points to 20,000 random cycles in
every run on this layout.

.. image:: route_07.png
   :alt: routed layout of route_07, which release 1.0 rebuilds

The picture ``runs/route_07.png`` is drawn by ``make picture-routed`` from
the final DEF and scaled to 1,096 pixels wide.

Not checked
-----------

The DRC deck ran seven draws of 98 windows each, which may overlap, so
some of the 486 windows may not have been checked. The views
were built and checked in the block's own orientation only, and no top was
built with them. The routed-netlist simulations ran with zero cell delay.
The other open items of the README stand as before.

Runs
====

Each row is one run that decided something. Timing is at the slow corner
(SS) for setup and at the corner named for hold, in ps. Overflow counts the
global router's overflowing gcell edges, DRC the detailed router's
violations (sign-off's deck finds more, see route_01.rst), and area the standard-cell area in um2 without fill and taps.
A dash means the stage did not produce the figure. From route_05 on, WNS and
hold come from sign-off on the layout after the ECO stage, and area is
sign-off's standard-cell area.

=========== ========= ================ ========= ========== =============== ========= ===== ========
run         commit    stage reached    WNS       TNS        hold            overflow  DRC   area
=========== ========= ================ ========= ========== =============== ========= ===== ========
place_01    ee894d0   global placement -385      -28,950    +19 (SS, ideal) -         -     11,711
cts_01      847deef   clock tree       +4.2      0          +22.7 (SS)      -         -     -
route_00    snapshot  GDS              -361.5    -568,719   +2.6 (FF)       25        0     -
route_fail  ff4ff77   global route     -         -          -               465       -     -
route_01    581f43b   GDS, sign-off    +15.2     0          +6.9 (FF)       1         0     12,276
route_02    a605653   GDS, checks      +20.1     0          +3.5 (worst)    15        0     -
route_03    a605653+  GDS, checks      +10.3     0          -10.5 (FF)      3         0     -
route_05    f8da821   GDS, ECO,        +9.8      0          +8.1 (FF)       3         0     12,206
                      sign-off
stations_f  trial     detailed route   -53.7     -          -               -         986   -
route_06    7b1f980   GDS, ECO,        +14.3     0          +7.0 (FF)       1         0     12,272
                      sign-off
frozen      c6f607e   GDS, ECO         +14.3     0          +7.0 (FF)       1         0     12,272
trial_grt   trial     GDS, ECO,        +14.9     0          +7.7 (FF)       1         0     12,322
                      timing checks
route_07    012f4bb   GDS, ECO,        +14.9     0          +7.7 (FF)       1         0     12,322
                      sign-off
release_1   558f565   GDS, ECO, views, +14.9     0          +7.7 (FF)       1         0     12,322
                      release
gate_1      trial     GDS, ECO,        +12.3     0          +9.1 (FF)       -         0     -
                      timing checks
gate_2      trial     GDS, ECO,        +21.2     0          +9.4 (FF)       -         0     -
                      timing checks
route_08    fd0eb8c   GDS, ECO, views, +23.7     0          +8.9 (FF)       8         0     12,434
                      sign-off
release_2   fd0eb8c   GDS, ECO, views, +23.7     0          +8.9 (FF)       8         0     12,434
                      release
sram_12     trial     detailed route   +4.3      0          -               2         66    -
route_09    c7228c4   GDS, ECO, views, +31.0     0          +8.8 (FF)       3         0     12,432
                      sign-off
release_3   2855f3a   GDS, ECO, views, +31.0     0          +8.8 (FF)       3         0     12,432
                      release
spares_01   ff2c672   GDS, ECO,        +32.0     0          +8.8 (FF)       -         0     12,591
                      timing checks
route_10    33dab66   GDS, ECO,        +35.5     0          +9.2 (FF)       1         0     -
                      timing checks
route_11    0b96f87   GDS, ECO,        +35.5     0          +9.2 (FF)       1         0     12,411
                      sign-off
eco1_01     c7ebf1d   GDS, ECO 1,      +35.5     0          +9.2 (FF)       1         0     12,411
                      views, sign-off
release_4   65e8860   GDS, ECO 1,      +35.5     0          +9.2 (FF)       1         0     12,411
                      views, release
release_5   ff9f00a   GDS, ECO 1,      +35.5     0          +9.2 (FF)       1         0     12,411
                      clean signoff
drc_1_2     25055e5   GDS, ECO 1,      -         -          -               -         0     -
                      DRC draws
route_12    d6de1cc   GDS, ECO,        +13.7     0          +6.0 (FF)       3         0     12,589
                      sign-off
eco1_02     50c379a   GDS, ECO 1,      +13.7     0          +6.5 (FF)       3         0     12,589
                      views, sign-off
spares_t    trial     GDS, ECO,        +4.4      -          -               56        0     -
                      floorplan check
spares_t2   44f0515   GDS, ECO 1,      +13.6     -          -               36        0     -
                      own checks
route_13    d4e2181   GDS, ECO,        +16.8     0          +8.9 (FF)       45        0     12,571
                      sign-off
eco1_03     ecac273   GDS, ECO 1,      +19.2     0          +8.9 (FF)       45        0     12,571
                      views, sign-off
route_14    b5007e9   GDS, ECO,        +34.5     0          +8.6 (FF)       5         0     12,536
                      sign-off
eco1_04     b5007e9   GDS, ECO 1,      +34.5     0          +8.6 (FF)       5         0     12,536
                      views, sign-off
=========== ========= ================ ========= ========== =============== ========= ===== ========

frozen is commit c6f607e, the first with the outline as fixed settings, and
its DEF and netlist are identical to route_06, so its figures are
route_06's. trial_grt is that commit with the flow's timing
repair at global routing, and route_07 its clean rebuild as commit 012f4bb,
with a DEF identical to the trial's. stations_f is the trial of the station hook that also held the primitive
input registers west of the save area, and its WNS is the flow's at global
routing. ``runs/signoff.csv`` holds the figures of the last whole run,
written by ``signoff run --record``.

route_00 ran on an RTL snapshot taken before ``PIXELS_PER_CYCLE`` was set to 8
and before the retire prefix was rewritten, with the save area already moved
to the west end. route_03 is commit a605653 with the M7 grid of the commit
after it. Sign-off 1.6d read route_03 again with hold met, +7.7 ps at FF.
The records are place_01.rst (place_01 and cts_01),
route_01.rst (route_00, route_fail, route_01 to route_03), route_05.rst
route_06.rst (stations_f and route_06), route_07.rst (frozen, trial_grt
and route_07) and release_1_0.rst (release_1, the clean-checkout
``make signoff`` and the release run of release 1.0, whose layout is
byte-identical to route_07). power_01.rst breaks release 1.0's power down and
chooses the clock gates, and release_1_1.rst records gate_1 (ICGx1 gates of
the RVT library), gate_2 (ICGx3 gates of the LVT library, with the skid
register gated and the SRAM gates one level above their leaf) and route_08,
the layout of release 1.1 from a clean checkout of commit fd0eb8c, and
release_2, the recording and release runs of release 1.1 on that build.
route_09.rst records sram_12 (the SRAM clock balance with a 12 ps allowance,
whose WNS is the flow's estimate at global routing and whose DRC count is
the router's after detailed routing), route_09 (the balance with 20 ps,
built as a trial from route_08's placement and again from a clean checkout
of commit c7228c4, with identical DEFs) and release_3, the release and
recording runs of release 1.1 on route_09 with its timing models committed.
The overflow of route_08 and release_2 was first given as 4, and the global
router's last report of that build reads 8 gcell edges, which the rows now
give.
spares_01.rst records spares_01, the first layout with spare-cell clusters,
whose area includes the 133 um2 of spares and whose global-routing overflow
was not read.
west_end.rst records route_10, the west port registers held beside the save
area, on which sign-off ran its slack, clocks and electrical checks, and
the variants and placer seeds that decided it. release_1_2.rst records
route_11, the base layout of release 1.2 (route_10 with the ECO stage's
dont-use fix), release_4, the release and recording runs of release 1.2,
whose figures are the recording runs', and release_5, the clean ``make
signoff`` that signed off both levels, whose figures are its sign-off runs'.
eco1_01.rst records ECO 1 on route_11, the released layout of release 1.2,
whose overflow is route_11's, since the ECO routes only its own nets. From
route_11 on, area includes the spare cells.
drc_1_2.rst records drc_1_2, 21 draws of sign-off's DRC deck on the layout
of ECO 1 (release 1.2), whose DRC figure is the detailed router's count after
the ECO's route.
release_1_3.rst records route_12, the base layout of release 1.3 on the RTL
that culls blocks outside each triangle's box and mends the restore, credit
and assertion faults, eco1_02, ECO 1 on it and the released layout, and
spares_t, the trial that fixed the spare clusters in the spare step, whose
WNS is the flow's estimate after its ECO stage and which failed the
floorplan check's reach line. The overflow of route_12 and spares_t is that
of the first global route.
release_1_4.rst records route_13, the base layout of release 1.4 with the
spare clusters fixed in the spare step, the clock padding trimmed and the
port nets held, eco1_03, ECO 1 on it with the new pairing and the released
layout, and spares_t2, the first layout with fixed clusters, whose clock
report and sign-off electrical check failed and whose WNS is the flow's
estimate after its ECO stage. The overflow of spares_t2, route_13 and
eco1_03 is the total of the first global route.
release_1_5.rst records route_14, the base layout of release 1.5 on the RTL
that returns the credits of a refused restore, and eco1_04, ECO 1 on it and
the released layout. Both ended their sign-off runs open on the first-quad
goal alone. The overflow of route_14 and eco1_04 is the total of the first
global route.

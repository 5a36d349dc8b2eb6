Clock buffers for the SRAMs and the ECO stage
=============================================

Clock slew at the typical corner
--------------------------------

Sign-off's clocks check failed route_01 on 52 clock pins over the 60 ps slew
limit at TT. Run again with sign-off 1.6d on route_03, it still failed::

    fail slew/func/TT: 64.903 ps (at most 60), u_prim_in.port_data[44]$_DFF_P_/CLK;
    26 of 13064 pins over

The flow took each SRAM clock pin off the clock net before the tree and hung
it on the nearest register leaf afterwards. An SRAM clock pin loads 25 fF,
as much as about fifty register clock pins, and the leaf nearest the save
area carried both save-area pins beside its own registers. The registers of
``u_prim_in`` and ``u_ctx`` on that leaf saw the slowest edges.

The clock repair now gives each SRAM clock pin a BUFx12f of its own, placed
beside the pin and driven by the net that drives the nearest register leaf's
buffer. The SRAM is then one buffer from the same branch as those registers,
and no register leaf carries an SRAM pin. On route_05 (commit f8da821) the
clocks check passed all its items in both modes.

Hold at the scan inputs
-----------------------

route_03 missed hold by 10.5 ps at FF from ``scan_in[2]`` in the sign-off
version of that run. Sign-off 1.6d found no hold miss on route_03 or on
route_05. The worst hold path of route_05 at FF still starts at a scan
input::

    Startpoint: scan_in[9] (input port clocked by core_clk)
    Endpoint: u_fine.tile_odd_b[135]$_DFFE_PP_ (rising edge-triggered flip-flop)
    slack +0.0050 ns at FF, func mode

The port budgets count from the mean clock arrival at the port registers,
which the flow computed when it built the tree. Routing and hold repair move
that mean afterwards. The ECO stage therefore reads the constraints again on
the routed tree, extracts the layout, repairs hold at both corners and routes
the touched nets again in a variant of its own. Its first trial with a hold
margin of 12 ps added 1,706 buffers, since the flow's extraction put
hundreds of endpoints between 4 and 12 ps. The stage now runs with a margin
of 0, where the router's own allowance for coupling still pads 83 narrow
endpoints. On route_05 it added 66 buffers and resized 13 cells, and
detailed routing of the 132 touched nets ended with no violation.

============================== ============== ============== ==============
figure                         route_03       route_05       route_05 ECO
============================== ============== ============== ==============
clock pins over slew at TT     26 (64.9 ps)   0              0 (30.6 ps)
flow's worst hold, FF          -              +4.2 ps        +7.0 ps
flow's worst setup, SS         -              +1.0 ps        +1.0 ps
sign-off setup, SS             +0.6 ps        +9.8 ps        +9.8 ps
sign-off hold, FF              +7.7 ps        +5.0 ps        +8.1 ps
global-route overflow          3              3              -
router violations              0              0              0
standard-cell area (um2)       -              12,405         12,409
============================== ============== ============== ==============

Standard-cell area counts taps and leaves fill out. The flow's figures come
from its own extraction of the routed layout, with the constraints read
again. Sign-off's figures for route_03 and route_05 come from ``--only
slack,clocks`` runs on the layouts before the ECO stage, and those for the
ECO layout from the whole run below.

Whole sign-off run
------------------

``signoff run signoff/vrast.toml -j 4 --record`` on the ECO layout of
route_05, from a checkout of commit 5fab535, took 50 minutes and passed
every check that applies but one::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vrast:record: remove the row
    SIGNOFF FAIL vrast (not signed off): 28 passed; failed: record; not
    applicable: frozen, antenna, rebuilt, levels, faults

The record row was still in the pending list although the run wrote
``runs/signoff.csv``, so the row was removed with the file's first commit.
The mutants check passed with 29 of 30 mutants caught in the main draw and
18 of 20 in the control draw, and left three survivors, which stand in the
README's open items. Its figures::

    setup_slack_ns=0.009806 hold_slack_ns=0.008115 power_mw=120.43
    cell_area_um2=12206 die_area_um2=48503 synth_cells=74816
    bench_first_quad_cycles=16 bench_ack_credit_cycles=5 bench_attr_cycles=4

Power breakdown of release 1.0 and the choice of clock gates
============================================================

Cause
-----

Sign-off's power check on the locked workload at SS read 121.3 mW on release
1.0 (layout route_07). ``make power-breakdown`` splits that figure by part,
unit, register bank and SRAM from sign-off's own instance power, activity and
figures in ``build/signoff/vrast``. Run on the release build, its parts match
sign-off's figures to rounding::

    power: 219075 instances, 13064 flops, 16 macros, 6 clock gates
    macros 95.839 mW (sign-off 95.839), registers 13.305 (13.305),
    clock network 5.773 (5.773), combinational 6.379 (6.379), total 121.295 (121.295)

======================================== ========== =====================
part                                     mW         note
======================================== ========== =====================
macros, the specification's figures      48.000     fixed, 16 macros
macros, SRAM Liberty                     47.839     45.663 of it internal
registers                                13.305     13,064 flops
clock network                            5.773      482 buffers, 6 gates
combinational                            6.379
total                                    121.295
======================================== ========== =====================

The SRAM Liberty charges its clock pin 2.85 mW for every macro, on every
edge, whether the macro is selected or not. Every macro clock ran in every
cycle, while the chip enables were high far less often.

=================================== ========= ================ ===========
macros                              instances chip enable high clock edges
=================================== ========= ================ ===========
save area (``u_ctx``)               2         0%               100%
hierarchical Z (``u_hiz``)          8         6.6% each        100%
primitive store (``u_prim_store``)  2         3.6%             100%
replay window (``u_quad_out``)      4         93.2%            100%
=================================== ========= ================ ===========

Only setup and the primitive store's walk record were gated. The register
banks below took every edge. The change share is the highest share of cycles
in which one of the bank's flops changes, which is a lower bound of the share
in which the bank loads.

=============================== ====== ======= ======== ======================
bank                            flops  mW      change   decision
=============================== ====== ======= ======== ======================
``u_quad_out`` first and last   2,048  2.213   0.28     gate, one gate for
sequence numbers                                        eight slots
``u_fine`` tile queue, eight    2,208  2.360   0.010    gate, one gate an
entries                                                 entry
``u_fine`` tile stage values    670    0.729   0.147    gate on a tile taken
``u_hiz`` stage 7, stage 8 and  1,021  1.102   0.073    gate each on its
tile bus station                                        valid
``u_hiz`` forwarded words       256    0.283   0.008    gate each bank on its
                                                        test
``u_walker`` cursor and group   572    0.619   0.062    gate on take or move
``u_ctx`` copied record,        802    0.897   0.000    gate each on its word
reloaded words                                          arriving
``u_quad_out`` skid register    256    0.299   0.93     keep, see below
``u_fine`` pixel stage, block   1,031  1.214   0.90     keep, loads in about
register                                                90% of cycles
``u_quad_out`` window station,  632    0.742   0.93     keep, loads in 93%
port register, numbered lanes                           of cycles
``u_prim_in`` port register     256    0.494   0.50     keep, port register
``u_attr_pipe`` four stages     512    1.214   0.50     keep, no enable
``u_regs`` registers            187    0.210   0.89     keep, under 0.1 mW
                                                        to gain
=============================== ====== ======= ======== ======================

Fix
---

Every SRAM gets a clock gate of its own, enabled by its chip enable, and the
register banks marked as gated above get one each at the grain given. The
specification's section Clock gating lists each gate. The skid register's
change share is high because it copies the window station in every free
cycle, although its beat is read only after it catches one. A gate that
opened only in the cycles that catch a beat needed the ``quad_ready`` pin in
its enable, which puts a clock gate's check on that port's budget. It was
tried and taken out again, as the run record of release 1.1 tells, so the
skid register keeps its clock and its 0.3 mW.

The port register of the primitive input keeps its clock. Its only enable
is the ``prim_valid`` pin itself, and the integration notes give the
cluster its input budgets and hold margin against the port registers' clock
arrival, which a gate would move. The attribute feedthrough has no valid, and
the register port's 187 flops hold 0.2 mW in all.

From the table, the SRAM gates can recover about 33 mW, as the clock edges
then follow the chip enables, and the register gates about 8 mW of the
registers' 13.3 mW. The result of the layout with these gates is in the run
record of release 1.1.

Not checked
-----------

The change share is a lower bound of a bank's load share, since a load of an
equal value shows no change. Logic cells have no hierarchy in the netlist,
so combinational and clock tree power are not split by unit. The SRAM part of
the figures rests on the SRAM Liberty, which charges its clock energy on
every edge. A compiled SRAM's own model may charge less, so that part is an
estimate.

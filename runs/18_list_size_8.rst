List-size-8 derivative
======================

The derivative ``lienz_scd_l8`` is the release's RTL at eight paths, built as a second hard macro
beside release 1.0.1 (plan, section Derivative: list size 8). Everything below was run with
``VARIANT=lienz_scd_l8`` into ``build/lienz_scd_l8``, at eight threads for the layout.

First synthesis and outline (run 31)
------------------------------------

Synthesis with ``SCD_LIST_SIZE=8`` wrote 54,596 cells. The floorplan stage, run first on a trial
outline, counted the synthesized cells and macros as the release's rule counts them::

    Floorplan: cells 7961.0 um2, macros 2969.5 um2, die 220.860 x 110.430 um, core 218.700 x
    108.270 um, start utilization 46.2%

At 46% the core needs 10,930 / 0.46 = 23,762 um2, which rounds up to 402 rows, so the outline was
fixed at 221.40 x 110.70 um (core 219.24 x 108.54 um, 45.9%). The plan's estimate had been
219.8 x 109.9 um from 53,819 cells. The floorplan check holds its own table of both outlines and
passes on each variant's DEF. Run with the other variant's table it fails four items each way::

    FAIL  die outline: (0.000, 0.000) to (221.400, 110.700) um against 0 to 210.06 x 105.03 um
    FAIL  core outline: (1.080, 1.080) to (220.320, 109.620) um against (1.080, 1.080) to (208.980, 103.950) um
    FAIL  macro count: 10 macros against 2 channel buffers and 7 path banks
    FAIL  bank groups: 4 path banks west of the PE region, 4 east, against 4 and 3

The kept fault ``bank_across_pe`` now moves bank 3 to the column of the easternmost bank found in
the placed DEF. On both variants it fails the bank groups, orientation and either the keep-out
(release) or the legality (derivative, where that slot is taken by bank 7) items.

First layout (run 32)
---------------------

Detailed placement with ideal clocks missed setup by 81.3 ps, with 431 failing endpoints, all in
the list decoder::

    Flow checks: 0 untimed endpoints, 0 floating supply pins, SLVT 4549 of 58721 cells (7.7%)
    worst slack max -81.3
    tns max -11827.4

The failing paths did not go through survivor selection. They started at the schedule flops
``x_top`` (329 endpoints) and ``x_stage`` (102) and ended at the stage 1 and stage 2 LLR flops and
the bank inputs. The worst one leaves ``x_top`` at x = 136 um, runs west to the lane select beside
the channel buffers at x = 59 um and back into the PE at x = 133 um, and spends 105 ps in one
``OA211x2`` at the end of that 74 um wire. Placement runs only design repair, and the clock tree
stage's timing repair then sized and buffered these paths, which closed them with the tree in
place::

    7_clock_tree: worst slack max 36.8, worst slack min 9.9, tns max 0.0

No change to the floorplan or the flow was needed. Routing ended with no violations and the ECO
stage took hold at FF from +8.2 to +10.8 ps:

====================  =============  ==============  =============  ============
Stage                 Setup SS (ps)  TNS (ps)        Hold FF (ps)   Overflow
====================  =============  ==============  =============  ============
detailed placement    -81.3          -11,827.4       -0.7 (SS)      0
clock tree            +36.8          0               +9.9           n/a
route                 +32.9          0               +9.1           0 DRC
ECO                   +39.9          0               +10.8          0 DRC
sign-off timing       +57.1          0               +10.5          n/a
====================  =============  ==============  =============  ============

The last row is the sign-off command's own timing on extracted wires (``--only
timing,electrical``), where every timing item passed. ``make paths`` gives the worst path of each
kind named in the specification's risks, at placement and on the routed layout with the sign-off
extraction:

=======================================  =====================  =====================
Path (slow corner)                       Placement (ideal)      Routed (extracted)
=======================================  =====================  =====================
selection loop, candidate metric to      +49.8 ps               +81.7 ps
survivors' registers
through survivor selection, worst of     +19.9 ps               +52.6 ps
any path (one-hot select to LLR flops)
crossbar, bank read to PE registers      -2.5 ps                +71.1 ps
=======================================  =====================  =====================

The sign-off command's worst setup path is the same path through survivor selection as the
second row, at +57.1 ps: ``select_q[41]`` to ``llr1[5][0][3]``.

The scan trace of ``make scan-sim`` stopped in chain 14 after 624 of 631 flops, although the
shift simulation passed. Repair had put a ``CKINVDCx16`` into that chain behind the register
reset synchronizer, and the trace followed only ``BUF``, ``HB`` and ``INV`` cells. It now follows
the kit's clock buffers and inverters as the floorplan check already did, and all 16 chains pass.

Make signoff (run 33)
---------------------

``make signoff VARIANT=lienz_scd_l8`` at ``82c40e4`` rebuilt the layout from an empty flow folder
(the final DEF has the same checksum as run 32's) and ended in SIGNOFF FAIL with two checks
failed::

    FAIL  rtl          4 of 6 items passed, 1102 s
        note: 1708 registers of the RTL have no partner: u_list_decoder.llr1[7][12], ...
        note: 1708 registers of the final netlist have no partner: u_list_decoder.llr1[0][0][0], ...
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lienz_scd_l8: run once with --record, and commit it
    SIGNOFF FAIL lienz_scd_l8 (not signed off): 28 passed; failed: rtl, record

At eight paths the command's reading of the RTL names the arrays indexed by path or candidate by
entry and flattened bit, while synthesis keeps the element names that it keeps at seven paths,
so 1,708 register bits of eight arrays found no partner by name and everything behind them
differed. ``make equiv`` proves the placed netlist equal to the RTL, and the command's own
``equiv`` check passed between the synthesized and the final netlist. The eight arrays are
now listed as retimed in the derivative's configuration, with that reason. The record had no
rows for the derivative yet.

Every own script passed but the view check. The shift models read the setup of ``scan_en``
(falling) short of the layout's by up to 4.7 ps, against the check's 3.5 ps, at 12 of 12,840
points::

    views: FAIL, shift slow port timing differs by more than the tolerance at 12 of 12840 points,
    first setup scan_en fall, clock 40 ps, input 40 ps: model 519.01 ps, layout 522.57 ps

We first took slow stages of the ``scan_en`` tree for the cause. An ECO that gave every driver of
the tree with more than 100 ps of output slew at SS the next drive strength (151 of 399) lowered
the setup by 34 ps and left the difference where it was (4.7 ps), so it was not kept. At the worst
scan flop, dropping the 5% net derate moves the layout's value by 5.6 ps, which suggests that the
model writer does not derate the tree's wires as the layout does. That is not proved. The miss
stands in ``signoff/pending`` under ``views_l8``, and the integration notes tell chip integration
to add 5 ps to the shift model's ``scan_en`` setup.

Release after the derivative's changes (run 34)
-----------------------------------------------

``make signoff`` for ``lienz_scd`` ran at ``a34abd3`` in a new clone placed beside the
specification's locked limits, with an empty ``HOME`` and an empty ``build/``, in 28.5 minutes.
The variant plumbing, the settings split and the define left the layout as it was: the final DEF
has the checksum of release 1.0.1's, and the record check passed against the release's rows
unchanged::

    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    scan-sim: pass, 16 chains
    0 failed
    targets: pass
    views: pass, 653 ports in LEF, netlist and 6 Liberty models, 3 SPEF, two SDC and GDS, and
    76920 points of 15384 arcs within setup 3.5 ps, hold 0.8 ps, late 3.5 ps, early 0.8 ps of
    the layout's port timing

The three reset runs passed as well.

Derivative signed off (runs 35 and 36)
--------------------------------------

Run 35 was ``make signoff VARIANT=lienz_scd_l8 SIGNOFF_ARGS=--record`` at ``61c128b``, with the
eight arrays listed as retimed. It rebuilt the same final DEF as runs 32 and 33 and wrote the
derivative's fifteen figures into ``runs/signoff.csv``::

    PASS  rtl          7 of 7 items passed, 1499 s
        note: behind [[retimed]], and never changed in the random cycles: u_list_decoder.llr_ptr[0][12],
        ... and 1844 more
    PASS  mutants      2 of 2 items passed, 1067 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lienz_scd_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  ================================  ============================
Figure                     Release ``lienz_scd`` (run 34)    Derivative (run 35)
=========================  ================================  ============================
setup, SS                  +77.3 ps                          +57.1 ps
hold, FF                   +9.7 ps                           +10.5 ps
synthesized cells          48,113                            54,586
final cells                59,050                            67,398
IR drop VDD / VSS          1.79% / 1.71%                     1.80% / 1.72%
power, workload            75.3 mW                           84.2 mW
coverage, lines/branches   98.8% / 98.2%                     98.8% / 98.2%
mutants                    26 of 30, 19 of 20                27 of 30, 18 of 20
=========================  ================================  ============================

The mutant draw at eight paths left five survivors. Four are claims of the release, and
survivor 111 (``select_load`` stuck at 1 in ``scd_survivor_select``) is new. The release's
``bank_wen`` mutant is not drawn at eight paths. ``make proofs VARIANT=lienz_scd_l8`` at
``ccb6e4c`` proved all five in 33 minutes, beside a sign-off run (``select_load`` took 1,309 s
of its 1,800 s budget)::

    crc_column: proved in 165 s
    divider_overflow: proved in 8 s
    prefrozen_index: proved in 186 s
    leaf_low_limit: proved in 287 s
    select_load: proved in 1309 s (rtl/scd_survivor_select.sv:83, select_load stuck at 1 as the
    load condition of select_q)

Of the own scripts, scan-sim (16 chains of 597 to 632 flops), reset-sim, the floorplan check and
the targets passed, and the view check failed at ``scan_en`` as in run 33.

Run 36 was ``signoff run --release`` at ``d7d9495`` on the build of run 35, in 24 minutes. Every
check passed but the kept faults, where the two faults of the view check could not be judged,
because the view check already fails on the clean copy::

    ERROR faults       5 of 7 items passed, 181 s
        error liberty_arc: the command fails without the fault: make: *** [flow/flow.mk:271: views] Error 1
        error liberty_last_load: the command fails without the fault: make: *** [flow/flow.mk:271: views] Error 1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lienz_scd_l8 (not signed off): 29 passed; failed: faults

The other five faults were caught (scan chain cut, register reset, bank across the PE region, SLVT
share and the derivative's own smoke report bit), and the record check passed against the rows
of run 35.

Where the view check misses
---------------------------

The shift model's ``scan_en`` setup is the worst over every scan flop and clock gate. Timing the
layout at the point of the first failure (both transitions 40 ps, slow corner) endpoint by
endpoint gives these values, against 519.01 ps in the model:

=========================================  ==============
Endpoint (core_clk)                        Layout (ps)
=========================================  ==============
``clockgate$_1135/SE`` and two beside it    522.57 to 522.07
``clockgate$_764/SE``                       517.98
worst scan flop, ``ps_ptr[7][8]/SE``        512.31
=========================================  ==============

The model lies between the clock gates and the flops, so its shortfall is most likely at the
clock gates' test-enable setup, which we have not proved: a model written with false paths to
either kind of endpoint came out unchanged, so the model writer could not be made to show it.
The layout times that setup with the ``ICGx1`` library setup (48.7 ps at
``clockgate$_1135``), and the model comes out about 3.6 ps lower, growing with the input
transition to 4.7 ps. We did not find out why the release, whose view check passes, is not
affected the same way. Writing the model without the 5% net derate moved its values by 5.6
ps, so the model writer does apply that derate, and the tree-sizing ECO of run 33 changed the
arrival but not the difference.

A second trial gave the clock gates a branch of ``scan_en`` of their own, a ``BUFx4`` placed at
the scan swap, so that placement built a separate tree for their 1,402 test enables. The layout
of that trial met setup at SS with +63.2 ps and hold at FF with +10.3 ps, but the flops' tree
came out deeper, the ``scan_en`` setup rose to 677 ps at SS, and the model still read it short
by up to 4.0 ps at eight points. The bus entry also came to within 3.42 ps of the bound in the
functional models. The trial was not kept, so we have not found a layout change that removes
the difference. The miss stays in ``signoff/pending`` and the derivative's release run cannot
judge the two view faults.

Continuous integration
----------------------

``.ci/run`` in a new clone at ``d7d9495`` with an empty ``HOME`` passed in 13.6 minutes. For the
derivative it ran the bench (lock, design and bench passed), the layout through detailed
placement, the floorplan check, the equivalence of the placed netlist and the early sign-off::

    Verdict: EQUIVALENT (exit 0)
    SIGNOFF PARTIAL lienz_scd_l8 (not signed off): 5 passed
    real    13m34.741s

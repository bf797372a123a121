Release 1.4: the 950 MHz speed grade
====================================

Release 1.4 adds ``lienz_scd_950``, release 1.2's function (ECO 1 applied,
seven paths, nine SRAMs) built at a core period of 1.052 ns in the release's
outline and pins. The release, the derivative and both ECO builds keep their
RTL, settings and figures. Run 57 is the grade's first layout, run 58 its first
``make signoff``, run 59 the sign-off of all five builds in one new clone, and
run 60 the grade's release run.

Set-up
------

The grade is a variant of its own (``VARIANT=lienz_scd_950``) with its design
description, settings file, build and views folders and sign-off
configuration. Synthesis reads ECO 1's patched copy of the sources, as the ECO
builds do, and the layout runs every stage of the release's flow. The one SDC
takes the core period from ``CORE_PERIOD_PS``, which make sets to 1052 for the
grade and 1176 for every other variant, and the grade's sign-off modes pass
the same variable. The grade's configuration includes its locked limits and
keeps the release's ports, pins, pin order and outline in a ``[frozen]`` table
against the release's final DEF.

First layout (run 57)
---------------------

The first layout ran every stage at commit ``b3e4a1d`` (working files) in about
eight minutes. Its sign-off run failed on two checks::

    FAIL  frozen       2 of 4 items passed, 250 s
            fail pins: 631 changes: axi_araddr[10] (was M5 14.304 0.0 14.328 0.084,
                 is M7 74.752 0.0 74.784 0.069), ...
            fail pin_order: 625 changes: ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lienz_scd_950: run once with --record, and commit it

The pin placer chooses slots from the netlist, so the grade's netlist got
other pins than the release's. From ``35de4cc`` the grade places every pin
from a table of the release's final layout (``flow/pins_lienz_scd.txt``,
written by ``scripts/pin_table.py``), and the floorplan stage stops if a port
gets no pin or a second one. Every other check passed, with setup at SS
+30.7 ps, hold at FF +0.9 ps, 82.02 mW and 8,367 um2 of cells. The post-route
ECO stage had put a hold cell at the end of the sequencer's 24-bit counter
carry (``u_sequencer.count_q[0][22]`` to ``[23]``), which took its setup from
41.1 to 19.8 ps, and sign-off read 10.9 ps more than that stage's estimate.

Path classes at 1.052 ns (run 58)
---------------------------------

``scripts/analysis/path_classes.tcl`` classes every setup endpoint of the
layout of run 58 (commit ``35de4cc``, with the release's pins) by its worst
path, at the slow corner, on four threads. At placement the clocks are ideal,
the wires estimated from the placement, and no timing repair has run. Global
route means the clock tree stage's layout, routed globally and timed with
propagated clocks before the route stage's own repair.

.. list-table:: Setup endpoints by class
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing, placement
     - Worst, placement
     - Failing, global route
     - Worst, global route
   * - selection loop
     - 577
     - 0
     - +9.3 ps
     - 0
     - +18.4 ps
   * - through selection
     - 673
     - 0
     - +15.1 ps
     - 0
     - +22.5 ps
   * - bank to bank
     - 394
     - 15
     - -9.3 ps
     - 0
     - +46.3 ps
   * - crossbar to PE registers
     - 2,194
     - 7
     - -17.4 ps
     - 0
     - +41.9 ps
   * - LLR stream
     - 139
     - 0
     - +61.1 ps
     - 0
     - +104.7 ps
   * - bus entry
     - 193
     - 0
     - +121.8 ps
     - 0
     - +102.3 ps
   * - bus exit
     - 193
     - 0
     - +371.3 ps
     - 0
     - +316.4 ps
   * - SCI reports
     - 74
     - 0
     - +26.9 ps
     - 0
     - +97.7 ps
   * - AXI4-Lite
     - 104
     - 0
     - +614.4 ps
     - 0
     - +647.5 ps
   * - other ports (scan, resets)
     - 34
     - 0
     - +139.4 ps
     - 0
     - +173.9 ps
   * - between the clocks
     - 874
     - 0
     - +205.6 ps
     - 0
     - +227.1 ps
   * - others
     - 14,936
     - 0
     - +0.6 ps
     - 0
     - +33.6 ps

The endpoint counts are those at placement. The worst path of each class at
placement, taken apart in ps (SRAM is the bank's clock to output with its 10%
derate, and cells include the start register's clock to output)::

    class                    sram   cells   wires  uncertainty  setup   slack
    selection loop            0.0   938.8    38.6     35.0       30.2     9.3
    through selection         0.0   921.1    49.9     35.0       30.9    15.1
    bank to bank            239.8   694.3    42.2     35.0       50.0    -9.3
    crossbar to PE regs     239.8   732.4    38.2     35.0       24.1   -17.4
    reports (input 590)       0.0   337.7    17.6     35.0       44.7    26.9
    others                    0.0   981.5    10.7     35.0       24.2     0.6

The failing paths all start at a path bank's read port (``g_bank[5]``
``rdata_out[62]``). The crossbar select takes about 110 ps (``AO332``,
``OR3``, ``AOI22``), the PE's f and g arithmetic about 280 ps in a carry chain
of seven full adders, and saturation and the stage select about 230 ps into
the stage 2 LLR flops (``llr2[0][2][0]``) or back into a bank's write data.
Wires are 38 to 42 ps of these paths, so they are bound by logic depth and not
by distance, and a floorplan lever would not have moved them. The synthesized
netlist is the grade's own: at 1.052 ns synthesis gave 47,054 cells against
the release's 45,726, and the release's netlist would have been about 80 ps
short (release 1.3 closed with +44.0 ps at 1.176 ns).

Closure
-------

The tree stage's repair (sizing and buffering in LVT and RVT, with the 25 ps
setup margin) closed every class, so none of the plan's levers (SLVT outside
the selection cone, floorplan, clock tree, RTL) was taken, and the grade's RTL
is ECO 1's without change. The setup margin stays at the release's 25 ps:
sign-off read 10.9 ps (run 57) and 5.4 ps (run 58) more than the post-route
ECO stage's estimate, and the ECO stage's hold cells can land on a
near-critical path as in run 57.

.. list-table:: Worst setup at SS and hold at FF by stage (run 58)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - detailed placement (ideal clocks, no repair)
     - -17.4 ps
     - +9.6 ps
   * - clock tree, after repair
     - +32.5 ps
     - +3.2 ps
   * - route, extracted
     - +36.2 ps
     - +2.3 ps
   * - post-route ECO stage
     - +37.8 ps
     - +3.3 ps
   * - sign-off
     - +43.2 ps
     - +2.9 ps

Frozen builds
-------------

The grade changed three shared files: the SDC (the period variable), the
flow's settings (variant files read last, an empty pin table) and the
floorplan script (pins from a table when one is set). The release was rebuilt
at ``b3e4a1d`` and again at ``35de4cc``, and its synthesized netlist and final
DEF have the same SHA-256 as in run 52:

.. list-table::
   :header-rows: 1

   * - File
     - Run 52 (``ef94b99``)
     - ``b3e4a1d`` and ``35de4cc``
   * - ``build/flow/synth.v``
     - ``aa96e742...``
     - ``aa96e742...``
   * - ``build/flow/final.def``
     - ``7775687f...``
     - ``7775687f...``

Sign-off of the grade (run 58)
------------------------------

``make VARIANT=lienz_scd_950 signoff SIGNOFF_ARGS=--record`` at ``35de4cc``
rebuilt the grade from an empty flow folder and passed, as did every own
script::

    SIGNOFF PASS lienz_scd_950: 30 passed; not applicable: antenna, rebuilt, levels, record
    Targets: final utilization 52.3%, cells 54770, macros 9, SLVT 3459 (6.3%, limit 28%)
    Targets: hold-repair cells 834 (limit 3527); by stage tree 700, routing 122, eco 12
    views: pass, 653 ports in LEF, netlist and 6 Liberty models, 3 SPEF, two SDC and GDS, ...
    scan-enable: shift FF hold scan_en fall slack 15.1 ps at u_regs.cfg[303]$_SDFFE_PP0P_/SE (reg_clk)

Input-port hold with an ideal edge, from the post-route ECO stage's report,
is +3.3 ps at FF.

.. list-table:: Power on the sign-off workload by group, mW (``power_groups.py``)
   :header-rows: 1

   * - Group
     - ``lienz_scd`` 1.3 (run 52)
     - ``lienz_scd_950`` (run 58)
   * - clock tree buffers and gates
     - 2.4
     - 2.8
   * - registers
     - 2.1
     - 2.4
   * - logic, repair and port buffers
     - 3.4
     - 4.3
   * - SRAMs, Liberty power
     - 38.1
     - 42.4
   * - SRAMs, stated (3 and 3.36 mW each)
     - 27.0
     - 30.2
   * - total
     - 72.97
     - 82.09

Standard-cell leakage is 39 uW in SLVT, 23 uW in LVT and 5 uW in RVT. The
standard cells spend 9.4 mW against 7.9 mW in the release, 19% more for a
clock 11.8% faster, and the grade's goal of 83.0 mW holds with 0.9 mW to spare.

Sign-off of all five builds (run 59)
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone at ``e7399f5`` with an
empty build folder, in 146 minutes, one build after
the other::

    SIGNOFF PASS lienz_scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd_950: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN lienz_scd_l8 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd_l8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own script passed on all five (scan shift, reset, floorplan check,
targets, views, ``scan_en``, and the ECOs' path report). The derivative is
open on its power goal alone (81.73 mW against 81.5 mW), as at release 1.3.
The rows that ``--record`` wrote are the same as those in ``runs/signoff.csv``
before the run, from runs 52 and 58.

Every build's synthesized netlist and final DEF have the same SHA-256 as
before this release (run 52 for the frozen builds, run 58 for the grade), so
the shared changes of the grade left the frozen layouts as they were:

.. list-table::
   :header-rows: 1

   * - Build
     - ``synth.v``
     - ``final.def``
   * - ``lienz_scd``
     - ``aa96e742...``
     - ``7775687f...``
   * - ``lienz_scd_l8``
     - ``f1914294...``
     - ``d4c676f3...``
   * - ``lienz_scd_eco1``
     - ``bc36f87a...``
     - ``8c468341...``
   * - ``lienz_scd_l8_eco1``
     - ``a92d8ea7...``
     - ``07ecc55e...``
   * - ``lienz_scd_950``
     - ``8aec226a...``
     - ``002d7bbc...``

Release run of the grade (run 60)
---------------------------------

``signoff run signoff/lienz_scd_950.toml --release`` on run 59's build of the
grade, in the same clone at ``e7399f5``, took 27 minutes and passed, with every
kept fault caught and the record matched::

    PASS  faults       8 of 8 items passed, 291 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd_950: 31 passed; not applicable: antenna, rebuilt, levels

The frozen builds' layouts did not change, so they had no release run of their
own. ``.ci/run`` passed in a new clone at ``81531c4`` with an empty ``HOME`` in
1,456 s, beside this release run on the same machine. That is over the 20
minutes that CI aims at, by the grade's bench and placement (about 3 minutes)
and the load of the release run.

The grade against release 1.3
-----------------------------

.. list-table:: Release 1.3 (run 52) against the speed grade (runs 58 and 59)
   :header-rows: 1

   * - Figure
     - ``lienz_scd`` 1.3
     - ``lienz_scd_950``
   * - core period
     - 1.176 ns
     - 1.052 ns
   * - worst setup at SS, TNS
     - +44.0 ps, 0
     - +43.2 ps, 0
   * - worst hold at FF
     - +2.1 ps
     - +2.9 ps
   * - failing endpoints at placement by class
     - not taken
     - 15 bank to bank (-9.3 ps), 7 crossbar to PE registers (-17.4 ps)
   * - SLVT share of cells
     - 6.0%
     - 6.3%
   * - synthesized cells
     - 45,726
     - 47,054
   * - final cells
     - 51,255
     - 54,770
   * - cell area
     - 7,995 um2
     - 8,376 um2
   * - hold-repair cells (tree, routing, ECO stage)
     - 800 (609, 172, 19)
     - 834 (700, 122, 12)
   * - power, workload at TT
     - 72.97 mW
     - 82.09 mW
   * - clock network, registers, logic (mW)
     - 2.4, 2.1, 3.4
     - 2.8, 2.4, 4.3
   * - SRAMs, Liberty and stated (mW)
     - 38.1 and 27.0
     - 42.4 and 30.2
   * - static IR drop, VDD and VSS (estimate)
     - 1.78%, 1.71%
     - 1.99%, 1.91%
   * - wire length
     - 429,332 um
     - 460,245 um
   * - core_clk insertion at SS, mean and skew
     - 268 ps, 29.4 ps
     - 263 ps, 36.1 ps
   * - decode time, N = 512, worst of the bench (1,778 cycles)
     - 2,091 ns
     - 1,870 ns
   * - decode time, N = 1,024, worst of the bench (3,696 cycles)
     - 4,347 ns
     - 3,888 ns

The release was not classed by path at 1.176 ns, so the class row has no
figure for it. Power and IR drop rest on the SRAMs' Liberty and the stated
power, and every path through an SRAM on its typical-only view, so those
figures are estimates.

What stays open
---------------

- Nothing of the grade is open. Its hold slack at FF is 2.9 ps over the
  specification's 8 ps uncertainty, as small as the release's, because the
  flow repairs hold to one 3 ps margin.
- The grade's mutant draw leaves the release's five survivors. ``make proofs
  VARIANT=lienz_scd_950`` proved four claims again, and ``bank_wen`` stayed
  undecided after 4,201 s, as in the release (pending row ``proofs``).
- The derivative stays open on its power goal, and its last signed-off build
  is release 1.2's.
- Not run: the grade's early sign-off in CI (``make signoff`` runs the whole
  command instead), any timing lever of the plan, since none was needed, and
  any trial of a shorter period than 1.052 ns. The grade's +43.2 ps at SS
  suggests room, but no shorter period was built.

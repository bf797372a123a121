Release 1.1.1: array names, the shift model's port wire and scan_en in shift
=========================================================================

Release 1.1 left three things open on the derivative and one on both macros: the derivative's
register-by-register comparison with the RTL (``rtl``) listed eight arrays as retimed, its view
check missed at ``scan_en`` in the shift models, its release run could therefore not judge two
kept faults, and in both macros the shift mode held ``scan_en`` at 1 by case analysis, so that
nothing inside the block timed its switch between shift and capture. Runs 37 to 42 find the causes
and sign both macros off again. Layout stages ran at eight threads.

scan_en timed in shift, layouts as built (run 37)
-------------------------------------------------

The shift mode of the constraints no longer holds ``scan_en`` by case analysis. It gets the core
chains' budget, 40% of the 5 ns shift period each way from the mean clock arrival, so sign-off
times its rise and fall to every scan flop and clock gate, the functional data of each scan flop
too. The functional mode keeps it at 0. Sign-off timing (``signoff run ... --only slack``) of
release 1.1's two layouts as built, with these constraints, missed hold at the same flop in both::

    lienz_scd     fail hold/shift/FF: -0.011641 ns (at least 0), scan_en to u_reg_rst_sync.stage1_q$_DFF_P_/SE;
                  1 of 30953 endpoints miss
    lienz_scd_l8  fail hold/shift/FF: -0.006276 ns (at least 0), scan_en to u_reg_rst_sync.stage1_q$_DFF_P_/SE;
                  1 of 32974 endpoints miss

The cause is the shortest path from the pin: the port drives the register-domain reset
synchronizer's first flop, 11 um from the pin on the south edge, through 7 ps of wire, and the
path crosses from ``core_clk`` (the budget's reference) to ``reg_clk`` with 33 ps of hold
uncertainty::

     9.3881  0.0165  0.0073  0.1275 v scan_en (in)
             0.0167  0.0000  0.1275 v u_reg_rst_sync.stage1_q$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                             0.1275   data arrival time
                             0.1028 ^ u_reg_rst_sync.stage1_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0330  0.1358   inter-clock uncertainty
                     0.0033  0.1391   library hold time
                            -0.0116   slack (VIOLATED)

Setup of ``scan_en`` had 2.2 ns to spare. The post-route ECO stage already repairs hold in its two
shift scenes, which now see the miss (``ECO before: shift_fast ... input hold -11.7 ps``) and mend
it with the other repairs. So the layouts change at the ECO stage only; the release's final DEF is
no longer release 1.0.1's (``891bf625...``) but ``80dd2287...``, with two more cells.

``make scan-enable`` is new: it times ``scan_en``'s worst setup at SS and hold at FF in shift on the
final layout with the sign-off command's extraction, one corner a session, and fails on a negative
slack. On release 1.1's layout it failed as it should::

    scan-enable: shift FF hold scan_en fall slack -12.0 ps at u_reg_rst_sync.stage1_q$_DFF_P_/SE (reg_clk)

The derivative's view check at its cause
----------------------------------------

Release 1.1's note: the derivative's shift models read the setup of ``scan_en`` (falling) up to
4.7 ps short of the layout's at 12 points. A session on run 35's database, with the shift model's
own constraints and extraction at SS, took the model's arc and the layout's requirement apart at
the three worst clock gates and the worst scan flop. The requirement is data arrival minus clock
arrival at the endpoint plus the check's own value; the 5% derates are on in both, and the
reconvergence credit is 0 on a path from a port. In ps, clock and input transition 40 ps against
0 ps:

================================  =======  ================  ==============  =====  ===========  ========
Endpoint                          point    port wire delay   data arrival    clock  setup value  model
================================  =======  ================  ==============  =====  ===========  ========
``clockgate$_1135/SE``            0 / 0    10.31             625.42          153.88  48.66       520.20
``clockgate$_1135/SE``            40 / 40  13.87             638.35          164.44  48.66       519.01
``clockgate$_1142/SE``            40 / 40  13.87             638.18          164.29  48.66       (522.54)
``clockgate$_1141/SE``            40 / 40  13.87             637.62          164.19  48.65       (522.08)
``ps_ptr[7][8]$_SDFFE_PP1P_/SE``  40 / 40  13.87             648.49          196.36  60.18       (512.31)
================================  =======  ================  ==============  =====  ===========  ========

The layout's value at ``clockgate$_1135`` is 520.20 ps at 0 / 0 and 522.57 ps at 40 / 40. The
model agrees with the layout to 0.01 ps wherever the input transition is 0, at every clock
transition (509.65 ps at 40 / 0, 478.62 ps at 309 / 0), so clock arrival, the check's value, the
derates and the reconvergence credit are the same in both. Where the input transition is not 0 the
model falls short by exactly the change of one term, the delay of the wire from the pin to the
first stage of the ``scan_en`` tree: 13.87 - 10.31 = 3.56 ps at 40 ps (model 519.01 ps, layout
522.57 ps) and 14.87 - 10.31 = 4.56 ps at 289 ps (562.17 against 566.73 ps). The model writer keeps
that wire's delay at its value for an ideal edge, and follows every later stage. The wire was long
because placement buffers every data input at its pin but ``scan_en``, which the functional
constraints hold by case analysis, and the derivative's repair put the first stage of the tree,
``rebuffer644``, 93 um from the pin (20.0 fF on the port net). The release's first stage lies
13.1 um from its pin, and its check passed.

The fix is in the structure of the tree: the ECO stage puts a ``BUFx4`` at the pin of ``scan_en``
where a load of the port net lies more than 20 um away, so that the long wire lies inside the tree.
It did so on the derivative (``ECO scan_en: a load 92.7 um from the pin, port buffer inserted``)
and not on the release (``every load within 13.1 um of the pin, no port buffer``). The derivative's
model then agrees with its layout at ``scan_en`` to 0.02 ps (571.98 against 572.00 ps at 40 / 40,
635.07 against 635.09 ps at 0 / 320), and its view check passes::

    views: shift slow, layout minus model at 2568 arcs and 12840 points, worst: setup +1.624 ps of 3290
    (bus_in_data[99] fall, clock 309.371 ps, input 308.961 ps), hold -0.005 ps ...
    views: pass, 653 ports in LEF, netlist and 6 Liberty models, 3 SPEF, two SDC and GDS, and 76920
    points of 15384 arcs within setup 3.5 ps, hold 0.8 ps, late 3.5 ps, early 0.8 ps of the layout's
    port timing

The buffer costs ``scan_en`` 50 ps of setup in shift (its requirement at 40 / 40 rose from 522.6 to
572.0 ps), against 2 ns of budget. The integration notes' added 5 ps is gone.

The derivative's register-by-register comparison (run 38)
---------------------------------------------------------

Release 1.1 listed eight arrays of the derivative under ``[[retimed]]`` because the two readings
named their flops differently at eight paths. The names in fact differ at both list sizes. Of one
flop: synthesis writes ``u_list_decoder.llr1[7][0][5]`` (element and bit), while the sign-off
command's reading takes ``llr1`` for a memory and names the same bit ``u_list_decoder.llr1[7][12]``
(word ``llr1[7]`` of two 7-bit elements, the first element at the top). Arrays that the reading does
not take for memories it counts over the whole array: synthesis's ``ps_ptr[0][1]`` is its
``ps_ptr[190]``. At seven paths the check pairs these flops all the same (the release's ``rtl``
passed with 1,139 of 28,672 compare points on random cycles); at eight it pairs none of them.

Three runs of ``signoff run ... --only rtl`` on run 35's build tell the cause apart:

- Without the entry, as built: ``FAIL registers: 2508 of 7924 registers' next states differ``,
  with ``1708 registers of the RTL have no partner: u_list_decoder.llr1[7][12], ...`` and
  ``1708 registers of the final netlist have no partner: u_list_decoder.llr1[0][0][0], ...``.
- The define's route: a copy of the RTL whose default list size is 8, read without any define,
  failed with the same lines, so the define is not the cause.
- The names: the same build with the 1,288 flops of the eight arrays renamed to the reading's
  names in the synthesized netlist and the final DEF passed, with no entry::

      PASS  rtl          7 of 7 items passed, 629 s
          note: not a full proof: 784 of 30513 compare points rest on 20000 random cycles

  against 3,046 of 25,389 with the entry in run 35.

So the derivative's netlist now takes those names right after synthesis: ``flow/array_names.py``
renames the flops of the eight arrays by their declarations (a memory word and bit for ``llr1`` and
``llr2``, a count over the whole array for the other six) and fails unless each array's count of
flops is renamed exactly (it failed on the derivative's netlist when told seven paths). The
release's netlist is left as synthesis writes it, so it keeps its checksum. ``make equiv`` gives the
flops their synthesis names back before the proof, because the hints of synthesis carry those names
(with the new names the search had not ended after 5 minutes; with the old ones it proves in
under a minute). The entry is gone from the derivative's configuration.

Release make signoff with scan_en timed (run 39)
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at ``e1851b7``, from an emptied flow folder, rebuilt the
release with the new constraints. The ECO stage found the hold miss of run 37 and mended it::

    ECO before: shift_fast setup   370.0 ps  TNS      0.0 ps  hold  -11.7 ps  input hold  -11.7 ps
    ECO scan_en: every load within 13.1 um of the pin, no port buffer
    ECO repair: 1097 cells added or resized, 2190 nets to route again
    ECO after: shift_fast setup   370.0 ps  TNS      0.0 ps  hold   10.1 ps  input hold   17.8 ps

The final DEF, ``80dd22877070ac36dbd41215b69f1956``, differs from release 1.0.1's by the ECO stage's
two cells (59,052 final cells against 59,050); every stage before the ECO wrote the same database
as before. Every check of the sign-off command passed but one::

    FAIL  crossings    4 of 5 items passed, 123 s
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
        u_core_rst_sync.stage1_q (core_clk), reg_rst_n (asynchronous) to u_reg_rst_sync.stage1_q (core_clk)
    SIGNOFF FAIL lienz_scd (not signed off): 28 passed; failed: crossings; not applicable: frozen,
    antenna, rebuilt, levels, record

With ``scan_en`` held at 1, the synchronizers' functional inputs were dead in shift; free, they are
live there, and the reset crossing entry named only the functional mode. It now names both modes
(``b136248``); ``--only crossings`` on the same build then passed 5 of 5. Every own script passed,
the new one among them::

    scan-enable: shift SS setup scan_en rise slack 2223.7 ps at u_list_decoder.u_survivor_select.clockgate$_25/SE (core_clk)
    scan-enable: shift SS setup scan_en fall slack 2255.4 ps at u_list_decoder.u_survivor_select.clockgate$_25/SE (core_clk)
    scan-enable: shift FF hold scan_en rise slack 22.9 ps at u_reg_rst_sync.stage1_q$_DFF_P_/SE (reg_clk)
    scan-enable: shift FF hold scan_en fall slack 17.6 ps at u_reg_rst_sync.stage1_q$_DFF_P_/SE (reg_clk)
    scan-enable: pass

The record was renewed where figures moved (``7ecf60e``): timed endpoints 41,780 to 52,158 and
exceptions 4 to 3, because the shift mode times ``scan_en`` and the scan flops' functional data and
holds no case; cell area and wire length by the two cells. Setup (+77.3 ps), hold (+9.7 ps), power,
IR drop and synthesized cells did not move.

Derivative make signoff (run 40)
--------------------------------

``make signoff VARIANT=lienz_scd_l8 SIGNOFF_ARGS=--record`` at ``7ecf60e``, from an emptied flow
folder, took 23.6 minutes. Synthesis wrote the same netlist as before, and the names then changed::

    array-names: 1288 flops of 8 arrays renamed

New names put the flops in a new order, so placement came out differently from run 35 (detailed
placement now met setup at +17.3 ps with ideal clocks, where run 32 had missed by 81.3 ps), and the
ECO stage placed the port buffer::

    ECO before: shift_fast setup   370.3 ps  TNS      0.0 ps  hold  -11.8 ps  input hold  -11.8 ps
    ECO scan_en: a load 86.0 um from the pin, port buffer inserted
    ECO after: slow       setup    44.7 ps  TNS      0.0 ps  hold   29.6 ps  input hold   38.5 ps
    ECO after: shift_fast setup   370.3 ps  TNS      0.0 ps  hold   10.7 ps  input hold   15.8 ps

Every check passed, ``rtl`` with no retimed array::

    PASS  rtl          7 of 7 items passed
        registers: 8855 of 9632 registers' next states proved equal to the RTL
        note: not a full proof: 777 of 30513 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lienz_scd_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run 35 had proved 5,390 of 7,924 registers, with 1,849 behind the retimed arrays that never changed
in the random cycles; that note is gone. The mutant draw left four survivors (CRC column bit 19,
the prefrozen index of lane 7, the divider's overflow and ``leaf_low_limit``), all four among the
claims that ``make proofs VARIANT=lienz_scd_l8`` proved in release 1.1; ``select_load`` was caught
this time. Every own script passed::

    scan-sim: pass, 16 chains
    reset-sim reset_core: pass
    reset-sim reset_reg: pass
    reset-sim reset_both: pass
    0 failed
    targets: pass
    views: pass, 653 ports in LEF, netlist and 6 Liberty models, 3 SPEF, two SDC and GDS, and 76920
    points of 15384 arcs within setup 3.5 ps, hold 0.8 ps, late 3.5 ps, early 0.8 ps of the layout's
    port timing
    scan-enable: shift SS setup scan_en rise slack 2034.2 ps at clockgate$_102/SE (reg_clk)
    scan-enable: shift FF hold scan_en fall slack 23.1 ps at u_reg_rst_sync.stage1_q$_DFF_P_/SE (reg_clk)
    scan-enable: pass

``make paths VARIANT=lienz_scd_l8`` on this build:

=======================================  ======================  =================================
Path                                     placement, ideal clock  final, sign-off extraction (SS)
=======================================  ======================  =================================
selection loop (candidate metric to      +56.1 ps                +71.9 ps
survivors' registers)
through survivor selection, worst of     +17.3 ps                +54.7 ps
all
crossbar from the banks                  +24.2 ps                +67.8 ps
=======================================  ======================  =================================

The derivative's record was renewed (``6fce279``): setup +57.1 to +55.8 ps, hold +10.5 to +10.3 ps,
power 84.2 to 84.0 mW, wire length 537,316 to 522,284 um and cell area 9,851 to 9,777 um2 by the
new placement, and timed endpoints 44,510 to 55,544 and exceptions 4 to 3 for ``scan_en`` as in
the release.

Release make signoff (run 41)
-----------------------------

``make signoff`` at ``6fce279``, from an emptied flow folder, took 25.3 minutes. It built the same
final DEF as run 39 (``80dd22877070ac36dbd41215b69f1956``) and passed every check, the record
against the rows that run 39 renewed among them::

    PASS  crossings    5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own script passed: scan-sim (16 chains), the three reset runs, the floorplan check
(``0 failed``), targets, views and scan-enable, with the figures of run 39 to the digit. The
fast shift model's hold arcs at the scan inputs (integration notes, section Scan) come from this
run's views; against run 25's, ``scan_en`` to ``reg_clk`` fell from 91.6 to 64.4 ps, since the ECO
stage's hold cells delay ``scan_en`` to the reset synchronizer, and three ``scan_in`` pins moved by
1.3 ps at most.

Release runs (runs 42 and 43)
-----------------------------

Run 42 was ``signoff run signoff/lienz_scd.toml --release`` on the build of run 41, at
``61128c2``, in 20.4 minutes. Every kept fault of the own checks was caught, the two view faults
among them, and the record matched::

    PASS  faults       7 of 7 items passed, 168 s
        note: the project is over 3 GB, so its copies lack 124 built files of over 1 MB; a fault's
        needs = [paths] adds some
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 43 was ``signoff run signoff/lienz_scd_l8.toml --release`` on the build of run 40, at
``61128c2``, in 20.4 minutes. The view check now passes on the clean copy, so its two kept faults
could be judged, and all seven were caught. The new goal on the derivative's die area (24,508.4 to
24,509.6 um2) held at 24,509 um2::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 172 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What stays open
---------------

- The release's ``bank_wen`` mutant claim is still undecided (pending row ``proofs``).
- The model writer's wire term (run 37) is the likely cause of the bus-entry setup differences of
  up to 2.7 ps that both macros' view checks still show within their 3.5 ps; it is not proved.
- The names of the derivative's array flops come from a table of eight declarations in
  ``flow/array_names.py``. A change to those declarations needs the table changed with it; the
  script then fails on the count rather than passing silently.
- As before: SRAM figures are typical-only estimates, DRC is sampled and LVS is a metal trace.

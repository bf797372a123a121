Release 1.0.1
=============

Release 1.0.1 closes what release 1.0 left open in the testbench, the proofs and the hand-off
views. It changes no RTL, constraint or layout script, so the layout is the one of release 1.0.
Run 28 confirms that. Its final DEF has the same checksum as the one that the flow built from
``e7684f8`` at the start of this work, whose ECO stage printed the same before-and-after lines as
run 25's record.

What changed since 1.0:

* The bench holds every report to its exact transfer cycle by the plan's queueing rule (section
  Decode latency, Queued codewords). In the eleven runs of run 28, 746 reports were held exactly
  and none to a range. A directed test drives ``CNT_LEN_ERR`` to saturation by a preset.
* The split proofs now carry relations between the mutant's register and the original's.
  ``crc_column``, ``divider_overflow`` and the control survivor 100 (``leaf_low_limit``) are
  proved beside ``prefrozen_index``. ``bank_wen`` stays open (tests/proofs/README.rst).
* ``make views`` writes a Liberty model of the shift mode at each corner, and the view check
  compares five points of every table of both modes.
* ``make floorplan-picture`` draws the placement by unit (doc/floorplan.png).

Run 28 was ``make signoff`` at ``57716b5`` in a new clone placed beside the specification's
locked limits, with an empty ``HOME`` and an empty ``build/``. It built synthesis to GDS through
the post-route ECO stage, ran the whole sign-off and then every own script in 24.5 minutes::

    Floorplan: cells 7095.7 um2, macros 2688.6 um2, die 210.060 x 105.030 um, core 207.900 x
    102.870 um, start utilization 45.7%
    ECO after: fast       setup   311.1 ps  TNS      0.0 ps  hold   10.1 ps  input hold   19.8 ps
    ECO after: ideal_fast setup   323.2 ps  TNS      0.0 ps  hold   10.1 ps  input hold   12.8 ps
    PASS  bench        15 of 15 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    scan-sim: pass, 16 chains
    reset-sim reset_core: pass
    reset-sim reset_reg: pass
    reset-sim reset_both: pass
    0 failed
    Targets: final utilization 54.6%, cells 59050, macros 9, SLVT 3113 (5.3%, limit 28%)
    Targets: core_clk slow registers 7804 latency min 234.5 mean 244.9 max 256.9 ps, SRAMs 9
    latency min 246.0 mean 248.9 max 253.6 ps, skew 22.4 ps
    targets: pass
    views: shift fast hold requirement of the model at ideal edges, worst pin: ... scan_in* 83.4
    ps (scan_in[3] fall to core_clk), scan_en* 91.6 ps (scan_en fall to reg_clk)
    views: pass, 653 ports in LEF, netlist and 6 Liberty models, 3 SPEF, two SDC and GDS, and
    76920 points of 15384 arcs within setup 3.5 ps, hold 0.8 ps, late 3.5 ps, early 0.8 ps of
    the layout's port timing

The figures of the sign-off report are those of run 25 to the last digit: setup +77.3 ps at SS,
hold +9.7 ps at FF, IR drop 1.79% (VDD) and 1.71% (VSS), 75.3 mW, 48,113 synthesized cells,
coverage 98.8% of lines and 98.2% of branches, mutants 26 of 30 and 19 of 20. The record check
passed against ``runs/signoff.csv`` unchanged, so it was not renewed. The bench's worst decode
latency, which the specification's goals judge, is 1,778 cycles at N = 512 and 3,696 at
N = 1,024 (``bench_max_decode_cycles_*``). The workload run alone gives 1,765 and 3,688.

Run 29 was ``signoff run --release`` on the build of run 28, in 22 minutes. It ended in SIGNOFF
PASS, and all seven kept faults were caught, the new one at the last load of a table among
them::

    PASS  faults       7 of 7 items passed, 105 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    liberty_last_load: the command exited with 2 and printed 'shift fast port timing differs by
    more than'

Run 30 repeated the release run at ``12e9985`` on the same build, with the pending list as
released. Since ``57716b5`` only documents, the mutant proofs and the pending list had changed.
It ended the same way in 23 minutes::

    PASS  faults       7 of 7 items passed, 123 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

View check
----------

The view check now takes five points of every compared table and times the layout at each. Its
worst differences, layout minus model, were the same in every model of run 28, to within
0.03 ps between corners:

======  ========  ========  =======  =======  =======
Mode    Points    Setup     Hold     Late     Early
======  ========  ========  =======  =======  =======
func    12,800    +2.18 ps  -0.01    -0.82    +0.32
shift   12,840    +2.18 ps  -0.01    -0.82    +0.32
======  ========  ========  =======  =======  =======

The old check compared one point with a flat 2 ps. The setup column shows why that bound could
not stay: at long bus-entry wires (``bus_in_data[117]``, 9.3 fF inside the block) the model
writer's setup falls up to 2.2 ps short of the layout's once the input transition is above zero.
The bound is now a tenth of the uncertainty that the chip adds on each side (3.5 ps setup and
late, 0.8 ps hold and early), so it is looser for setup and tighter for hold than before. The
integration notes name the pins whose setup the model reads optimistic.

Not run or still open
---------------------

* ``make proofs`` fails. At ``92f6e68`` it ran for 37 minutes: four claims were proved
  (``leaf_low_limit: proved in 51 s``) and ``bank_wen`` ended ``undecided in 1969 s``. Its split
  proof, added after that run, is undecided in both steps, as the pending list says.
* ``scan_en`` is held by case analysis in both modes, so its switch between shift and capture
  is timed by nothing inside the block. The shift models give its requirement at the pin.
* The bench's queueing rule leaves out the interleaver walk ahead of ``cc_ready``. No run reached
  it, and no proof shows that none can.

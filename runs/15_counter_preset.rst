Counter preset after RTL freeze
===============================

No short test could reach the counters' saturation at 0xFFFF_FFFF, so commit ``10a3d41`` made
each ``CNT_*`` register writable (interface specification, section Counters). This is an RTL
change after freeze, so run 22 took it through the whole flow with the fixed outline and ran
sign-off's netlist and timing groups on the result.

Synthesis gave 48,122 cells, and the floorplan kept the frozen outline at a slightly lower start::

    Floorplan: cells 7095.7 um2, macros 2688.6 um2, die 210.060 x 105.030 um, core 207.900 x
    102.870 um, start utilization 45.7%
    Flow checks: 0 untimed endpoints, 0 floating supply pins, SLVT 3277 of 51315 cells (6.4%)
    ECO before: ideal_fast setup   327.6 ps  TNS      0.0 ps  hold    0.9 ps  input hold    0.9 ps
    [INFO RSZ-0032] Inserted 1034 hold buffers.
    ECO after: fast       setup   311.1 ps  TNS      0.0 ps  hold   10.1 ps  input hold   19.8 ps
    ECO after: ideal_fast setup   323.2 ps  TNS      0.0 ps  hold   10.1 ps  input hold   12.8 ps

Sign-off on that layout (``--only rtl,equiv,structure,crossings,slack,electrical``) passed all
six, and the placed netlist's own equivalence proof (``make equiv``) ended EQUIVALENT::

    PASS  rtl          7 of 7 items passed, 559 s
            note: not a full proof: 1139 of 28672 compare points rest on 20000 random cycles
    figures: period_ns=1.176 setup_slack_ns=0.077281 hold_slack_ns=0.009671

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (RTL ``4307565``)
     - Run 22 (RTL ``10a3d41``)
   * - synthesized cells
     - 48,334
     - 48,122
   * - start utilization
     - 45.8%
     - 45.7%
   * - sign-off setup slack, SS
     - +51.4 ps
     - +77.3 ps
   * - sign-off hold slack, FF
     - +10.6 ps
     - +9.7 ps
   * - ECO hold buffers
     - 1,015
     - 1,034

The setup gain is a different placement of the same critical cone, not a property of the change.
The register-by-register comparison needed no new ``[[retimed]]`` entry. Bench, mutants, DRC,
LVS and IR drop were left to the closing run.

Run 23 was the whole sign-off run with ``--record`` on the same layout, with the bench of
``8ef6491`` (eleven runs, exact latency, counter presets and reset steps). It took 17 minutes and
renewed ``runs/signoff.csv``, because setup moved by more than the record check's 2% of the
period::

    PASS  bench        15 of 15 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  faults       1 of 1 items passed, 143 s
    figures: ... synth_cells=48113 ... cell_area_um2=8875.8 wire_length_um=4.5582e+05
    power_mw=75.281 period_ns=1.176 setup_slack_ns=0.077281 hold_slack_ns=0.009671 ...
    SIGNOFF PASS lienz_scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Mutants were 26 of 30 over all modules and 19 of 20 in control, coverage 98.8% of lines and 98.2%
of branches, IR drop 1.79% (VDD) and 1.71% (VSS), and power 75.3 mW at TT on the workload.

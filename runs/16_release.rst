Closing sign-off and release 1.0
================================

Three runs close the block for hand-off. Each was made in a new clone of the repository with an
empty ``HOME`` and an empty ``build/``, following the README alone.

Run 24 was the new-user trial at ``5ed50a9``: ``make ci`` (368 s), ``make signoff`` (1,062 s,
SIGNOFF PASS with every own script passing) and ``make views`` (23 s, from the routed database,
since views did not yet follow the ECO stage at that commit). No step needed knowledge that the
README did not give. The README now also says that ``signoff`` must be on the ``PATH`` and what
memory and disk a whole run takes.

Run 25 was ``make signoff`` at ``fc84db1`` in a new clone placed beside the specification's
locked limits, so that the lock is compared. It emptied ``build/flow``, built synthesis to GDS through
the post-route ECO stage, ran the whole sign-off and then every own script, the view check
included, in 21 minutes::

    Floorplan: cells 7095.7 um2, macros 2688.6 um2, die 210.060 x 105.030 um, core 207.900 x
    102.870 um, start utilization 45.7%
    ECO before: ideal_fast setup   327.6 ps  TNS      0.0 ps  hold    0.9 ps  input hold    0.9 ps
    [INFO RSZ-0032] Inserted 1034 hold buffers.
    ECO after: fast       setup   311.1 ps  TNS      0.0 ps  hold   10.1 ps  input hold   19.8 ps
    ECO after: ideal_fast setup   323.2 ps  TNS      0.0 ps  hold   10.1 ps  input hold   12.8 ps
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_decode_cycles_512=1765 bench_decode_cycles_1024=3688 synth_cells=48113
    die_area_um2=22063 core_area_um2=21387 cell_area_um2=8875.8 wire_length_um=4.5582e+05
    power_mw=75.281 period_ns=1.176 setup_slack_ns=0.077281 hold_slack_ns=0.009671 ...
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
    views: fast hold requirement of the model, worst pin: llr_* 78.5 ps (llr_cand[0] fall to
    core_clk), bus_in_* 76.5 ps (bus_in_data[63] fall to core_clk), rpt_* 74.4 ps (rpt_ready rise
    to core_clk), axi_* 56.2 ps (axi_wdata[1] fall to reg_clk)
    views: pass, 653 ports in LEF, netlist and 3 Liberty models, 3 SPEF, two SDC and GDS, and the
    models' port timing within 2.0 ps of the layout's

The layout and every figure equal those of runs 22 and 23, because the flow repeats exactly at
eight threads. The worst input-port hold at FF is +19.8 ps with the BUFx4 driver and +12.8 ps with
an ideal input edge (ECO stage report on its own extraction).

Worst paths
-----------

The worst setup path at SS runs from path bank 6 through the crossbar and PE into path bank 1,
and rests on the SRAMs' typical-only views with their 10% derate::

    Startpoint: u_list_decoder.g_bank[6].u_bank.u_mem
    Endpoint: u_list_decoder.g_bank[1].u_bank.u_mem
      0.2535 ^ u_list_decoder.g_bank[6].u_bank.u_mem/rclk (fakeregfile_128x64)
      0.4933 v u_list_decoder.g_bank[6].u_bank.u_mem/rdata_out[56] (fakeregfile_128x64)
      1.2405 ^ u_list_decoder.g_bank[1].u_bank.u_mem/wdata_in[33] (fakeregfile_128x64)
      1.3178   data required time
      0.0773   slack (MET)

The next two are bank-to-bank paths too (+77.7 and +78.5 ps). The worst hold paths at FF are
scan hops between the sequencer's two codeword records (``record_rate1024_q[1][198]`` to
``record_rate1024_q[0][198]``, +9.7 ps, then +10.2 and +10.4 ps). No port path is among them.

Congestion
----------

The last global route left six gcells at or one track over capacity, five in one column at the
middle of the PE region (x = 109 um) and one near the east bank group, and detailed routing
cleared them (0 violations)::

    bbox = (108.8700, 36.4800) - (109.4400, 37.0500)   capacity:19 usage:20
    bbox = (108.8700, 37.6200) - (109.4400, 38.1900)   capacity:21 usage:22
    bbox = (108.8700, 38.7600) - (109.4400, 39.3300)   capacity:19 usage:19
    bbox = (108.8700, 40.4700) - (109.4400, 41.0400)   capacity:19 usage:20
    bbox = (108.8700, 41.6100) - (109.4400, 42.1800)   capacity:21 usage:20
    bbox = (153.9000, 37.0500) - (154.4700, 37.6200)   capacity:21 usage:18

The picture in the README (``doc/layout.png``) is this run's final DEF.

Release run
-----------

Run 26 was ``signoff run signoff/lienz_scd.toml --release`` on the build of run 25, at the same
commit, in 16 minutes. Every check and every release bar passed, and the six kept faults were
each caught in the command's own copy of the project::

    PASS  faults       6 of 6 items passed, 83 s
      regs_write_held: the command exited with 2 and printed 'reset-sim reset_reg: FAIL'
      scan_chain_cut: the command exited with 2 and printed 'scan-sim: FAIL'
      liberty_arc: the command exited with 2 and printed 'fast port timing differs by more than'
      bank_across_pe: the command exited with 2 and printed 'FAIL  bank groups'
      slvt_share: the command exited with 2 and printed 'SLVT share'
      smoke_report_bit: caught by bench:run/test=backpressure,case=extremes,smoke,rpt=random,
        llr=b2b,seed=6
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The DRC deck ran on the same 49 of 242 windows at the release as in every run.

Once ``make proofs`` was known to fail (no survivor claim proved at that point), the row
``proofs`` went into ``signoff/pending``, and run 27 repeated the release run on the same build at
``4919a74``, the commit that adds it. It took 19 minutes beside a CI run and ended the same way::

    PASS  faults       6 of 6 items passed, 88 s
    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off command judges only rows keyed by its own checks, so a project row leaves its
verdict as it is. The row stays, with one of the four claims proved since
(``prefrozen_index``), and it is the one open item of the release.

CI (``.ci/run``) on the final commit, in a new clone with an empty ``HOME``, passed in 9 minutes
52 seconds, the unit benches included, while run 27 shared the machine.

Post-route ECO stage
====================

The flow used to end at detailed routing, and the thinnest margin at sign-off was hold at the
fast corner: +5.8 ps at the through-bus entry flops behind their ``bus_in_data`` pins (runs 18
and 19). Timed with no driving cell on the inputs, as a timing model is written, the same pins
read close to zero, so a neighbour stronger than the specification's BUFx4 driver, or with a
shorter wire to our pins, would see hold fail there at chip level.

The new stage, ``flow/eco.tcl`` (``make eco``), reads ``8_route.odb`` and extracts it with the
platform's rules. It times three modes at the slow and fast corners: func and shift as sign-off
reads them, and func with every ``set_driving_cell`` line left out (ideal inputs, clock ports
included). It then repairs slew, capacitance and fanout, setup with 10 ps in hand and hold with a
10 ps margin in every scene. Unchanged cells are locked around legalization, the wires of every
net that touches a new, resized or moved cell are removed, and global and detailed routing run
incrementally before fillers go back in. The stage writes ``9_eco`` and the final database.

Run 20 was its first run, on the routed database of run 19 (RTL ``4307565``), at 8 threads. The
whole stage took 22 s and 4.6 GB::

    ECO before: fast       setup   328.9 ps  TNS      0.0 ps  hold    6.3 ps  input hold    6.3 ps
    ECO before: ideal_fast setup   342.7 ps  TNS      0.0 ps  hold    0.4 ps  input hold    0.4 ps
    [INFO RSZ-0046] Found 136 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1015 hold buffers.
    ECO repair: 1146 cells added or resized, 2242 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    ECO after: fast       setup   318.0 ps  TNS      0.0 ps  hold   10.8 ps  input hold   15.4 ps
    ECO after: ideal_fast setup   331.9 ps  TNS      0.0 ps  hold    9.1 ps  input hold    9.1 ps

Sign-off's timing groups on the result (``--only slack,electrical``) passed, with hold at FF
raised from +5.8 to +10.6 ps and setup at SS unchanged. The worst hold end is now an internal
scan hop in the sequencer's record table, not a port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (routed)
     - Run 20 (after ECO)
   * - sign-off setup slack, func SS
     - +51.4 ps
     - +51.4 ps
   * - sign-off hold slack, func FF
     - +5.8 ps
     - +10.6 ps
   * - sign-off hold slack, func TT
     - +10.9 ps
     - +17.5 ps
   * - worst input-port hold at FF, BUFx4 driver (layout tool)
     - +6.3 ps
     - +15.4 ps
   * - worst input-port hold at FF, ideal inputs (layout tool)
     - +0.4 ps
     - +9.1 ps
   * - cell area
     - 11,447 um2
     - 11,526 um2
   * - router violations
     - 0
     - 0

The 1,015 buffers are many for 136 endpoints because every scene asks for 10 ps. Hold in the ideal
mode ended 0.9 ps short of the margin, which is still a pass. The input-port figures come from
the layout tool on its own extraction, since sign-off times the ports with the BUFx4 driver only.
Antennas, DRC and LVS were not run on this database; the whole sign-off of the closing run covers
them.

Run 21 rebuilt the layout with the stage in ``make gds`` (2 minutes 18 seconds from synthesis to
GDS, the same ECO figures to the tenth of a picosecond) and ran the whole sign-off on it::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  drc          3 of 3 items passed, 770 s
    figures: ... cell_area_um2=8722.6 ... power_mw=74.988 period_ns=1.176 setup_slack_ns=0.051364
    hold_slack_ns=0.010576 ...
    SIGNOFF PASS lienz_scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench of that run was the working copy of the moment, so its bench and mutant figures are not
the release's.

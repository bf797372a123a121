===========================
Lienz-SCD integration notes
===========================

Lienz-SCD is a flat ASAP7 hard macro, ``lienz_scd``, with one instance in the
modem. It sits between the equalizer on its west side and the shared-channel
LDPC decoder on its east side, and it carries the equalizer's 192-bit soft-bit
bus to the LDPC decoder through two of its own pipeline stages. The die is
210.06 x 105.03 um and the core 207.90 x 102.87 um, fixed at RTL freeze. Every
figure below comes from the release run named in brackets (runs/ has its
record) and rests on the typical-only SRAM views where a path or a load
touches an SRAM.

Pins
====

The pin map is that of the abstract LEF. Pins stand on the die edge, and the
north edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Interfaces
     - Pins
   * - west
     - M4, M6
     - LLR stream (57), bus entry (193)
     - 250
   * - east
     - M4, M6
     - bus exit (193)
     - 193
   * - south
     - M5, M7
     - clocks and resets (4), SCI reports (67), AXI4-Lite (106), scan (33)
     - 210
   * - die
     - M9
     - ``VDD`` and ``VSS`` straps
     - 2

The LEF blocks M1 to M7 over the whole die, so chip signals must route around
the block or above it on M8 and M9 only where the chip's own power grid leaves
room. M8 and M9 inside the block carry its power straps, and the M9 straps
are its supply pins.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Source
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 200 MHz (5.0 ns)
     - core clock source
   * - ``reg_clk``
     - 425 MHz (2.352 ns)
     - 200 MHz (5.0 ns)
     - the core source divided by 2 outside the block

``reg_clk`` must be derived from the same source as ``core_clk``, with its
rising edges on ``core_clk`` rising edges. The block times every path between
the two clocks as synchronous, with one core period, and has no synchronizer on
data between them. The skew between the ``core_clk`` and ``reg_clk`` ports
must stay within 25 ps at every corner. The block's own timing adds this 25 ps
to the uncertainty between the clocks, so the chip has to deliver it and no
more.

Resets
======

Both resets are active low, may be asserted asynchronously in any order, and
are synchronized inside the block. Each must stay low for at least 8
``core_clk`` cycles with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, at the ports
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``llr_ready`` and ``rpt_valid`` are low from the third ``core_clk``
       edge after the pin falls until two edges after it rises. A codeword
       in transfer is dropped, and a report cut between its words is lost.
       The next LLR beat is a first beat.
       The AXI4-Lite port and the through-bus keep working.
   * - ``reg_rst_n``
     - 8 ``core_clk`` cycles
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
       ``axi_rvalid`` are low over the same window of ``reg_clk`` edges, and an
       AXI transfer taken just before it may get no response, so the AXI
       master must be reset with it. The registers return to their reset
       values, so later codewords are dropped until software configures and
       enables the block again. The LLR and report streams keep working.

The through-bus has no reset and follows its input through either reset.

Through-bus
===========

``bus_out_valid`` and ``bus_out_data`` follow ``bus_in_valid`` and
``bus_in_data`` by exactly two ``core_clk`` cycles. ``bus_out_valid`` is
defined two cycles after the source drives a defined ``bus_in_valid``.

Port budgets and hold
=====================

The budgets are what the chip may spend outside the block in the functional
mode, counted from the mean clock arrival at the block's registers. The block
meets them with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load on every port.
The hold column is the hold time that the fast-corner Liberty model asks at
the worst pin of each input interface, counted from the clock edge at the
block's clock pin (run 52, release 1.3). The model is built with no driving cell on
any port, so it also holds for a neighbour stronger than BUFx4, and a chip
clock tree balanced to the block's insertion delay covers it. Inside the block,
hold at every input register passes at FF with the BUFx4 driver and with an
ideal input edge alike, because the post-route ECO stage repairs both.
From release 1.3 these hold times are 9 to 50 ps above release 1.2's,
because hold repair no longer pads input paths beyond its single 3 ps margin.
They stay below the mean insertion delay of the block's tree at FF (151 ps).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input budget
     - Output budget
     - Hold at the inputs, FF
   * - LLR stream
     - ``core_clk``
     - 530 ps
     - 530 ps
     - 99.0 ps (``llr_cand[4]``)
   * - Bus entry
     - ``core_clk``
     - 640 ps
     -
     - 85.9 ps (``bus_in_data[103]``)
   * - Bus exit
     - ``core_clk``
     -
     - 470 ps
     -
   * - SCI reports
     - ``core_clk``
     - 590 ps
     - 590 ps
     - 89.7 ps (``rpt_ready``)
   * - AXI4-Lite
     - ``reg_clk``
     - 1,180 ps
     - 1,180 ps
     - 105.7 ps (``axi_awaddr[6]``, to ``reg_clk``)
   * - Scan, shift mode
     - both
     - 40% of the period
     - 40% of the period
     - see Scan

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide, ``VDD`` and ``VSS``
alternating at a pitch of 21.6 um over the whole die. The chip connects its
grid to every strap from above. The static IR drop inside the block, from the
M9 straps to the cells and SRAMs, is 1.78% on ``VDD`` and 1.71% on ``VSS`` with every strap held
at the ideal supply and every SRAM counted at 3 mW (run 52). The budget is 3%
per rail. That figure is the block's alone, and the chip's own drop down to
the M9 straps comes on top, so a bump map that feeds the straps unevenly must
be analysed at chip level. Power on the workload run of the testbench is 72.97 mW at the typical corner
(run 52), 65.1 mW of it in the SRAMs.

Software
========

Software reads the list size of the macro from ``ID`` bits [3:0] (offset
0x000), which hold 7 in ``lienz_scd`` and 8 in ``lienz_scd_l8`` from release
1.2 on. A macro of an earlier release reads 0 there, and its list size is then
given by which of the two macros the chip was built with. Bits [31:4] are the
same in every release, so software that checks the block identifier should mask
bits [3:0] first. The values of each revision of the register map are in the
interface specification, section AXI4-Lite registers.

``lienz_scd_950`` with ECO 2 has register map revision 2. Its ``REVISION``
register (offset 0x00C) reads 1, and every other build reads 0 there. Software
that uses ``STATUS.rpt_held`` checks ``REVISION`` first, reads the bit at the
end of a slot and clears it by writing 0x0000_0002 to ``STATUS``. The counters
keep their totals through that clear.

The first stage always uses the 512-bit mother code of TS 38.212 clause 7.3.3.
The second stage uses it too after reset. To decode the second stage with a
1,024-bit mother code, software writes 1 to ``POOL_CODING`` (offset 0x030,
bit 0, ``sci2_nmax10``) and then ``CTRL.commit``, as for every pool register.
Codewords whose first beat is accepted after the commit's B response use the
new setting. The worst decode latency then rises from 1,900 to 3,900
``core_clk`` cycles (limits of the interface specification), and the sender
must rate-match the second stage for N up to 1,024.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
enabled by ``scan_en``. Chains 0 to 13 hold the ``core_clk`` flops and chains
14 and 15 the ``reg_clk`` flops, and shift runs at 200 MHz on both clock ports.
Every flop is a scan flop, and the clock gates open when ``scan_en`` is 1.
``scan_en`` must be 0 in the functional mode, and capture uses the functional
clocks.

Chip timing takes the block's Liberty model by chip mode. Capture runs the
functional paths with ``scan_en`` at 0, as the functional mode does, so the
functional models cover it. The edges of ``scan_en`` between the last shift
and the capture pulse, and back, are timed by the ``scan_en`` arcs of the
shift models.

.. list-table::
   :header-rows: 1

   * - Chip mode
     - ``scan_en``
     - Clocks
     - Model
   * - mission
     - 0
     - functional
     - ``lienz_scd_slow.lib``, ``_typical``, ``_fast``
   * - scan shift
     - 1
     - 200 MHz on both clock ports
     - ``lienz_scd_shift_slow.lib``, ``_typical``, ``_fast``
   * - capture
     - 0
     - functional
     - ``lienz_scd_slow.lib``, ``_typical``, ``_fast``
   * - switch between shift and capture
     - switching
     - as in shift or capture
     - ``scan_en`` arcs of ``lienz_scd_shift_*.lib``

``scan_en`` is timed inside the block in shift. The shift constraints give it
the core chains' budget: it may change from 0 to 2,000 ps (40% of the 5 ns
shift period) after the ``core_clk`` edge, counted from the mean clock arrival
at the block's registers, in either direction. Sign-off times both edges of
``scan_en`` from that window to every scan flop and clock gate of both
domains, and the post-route ECO stage repairs it with the other shift paths.
On the final layouts (``make scan-enable``, with the sign-off extraction) its
worst slacks are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup at SS
     - Hold at FF
   * - ``lienz_scd``
     - +1,819.1 ps at ``clockgate$_290/SE``
     - +5.5 ps at ``clockgate$_107/SE`` (``reg_clk``)
   * - ``lienz_scd_l8``
     - +1,468.0 ps at ``clockgate$_160/SE``
     - +7.3 ps at ``u_rate_recovery.skid[1][45]$_DFFE_PP_/SE``

A chip that keeps ``scan_en`` inside that window at the block's pin needs no
further check of it. Chip timing that reads the shift models instead sees the
same requirement as the ``scan_en`` arcs below.

In shift the chip must hold every scan input for the time below after the
clock edge at the block's clock pin. The figures are the hold arcs of the
fast-corner shift model at zero transition on clock and data, worst of the
rising and falling edge, from ``make views`` on the release's layout of run 52.
The falling edge sets every one of them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Hold, FF
   * - ``scan_in[0]``
     - ``core_clk``
     - 96.9 ps
   * - ``scan_in[1]``
     - ``core_clk``
     - 97.2 ps
   * - ``scan_in[2]``
     - ``core_clk``
     - 96.4 ps
   * - ``scan_in[3]``
     - ``core_clk``
     - 95.0 ps
   * - ``scan_in[4]``
     - ``core_clk``
     - 90.5 ps
   * - ``scan_in[5]``
     - ``core_clk``
     - 94.3 ps
   * - ``scan_in[6]``
     - ``core_clk``
     - 81.9 ps
   * - ``scan_in[7]``
     - ``core_clk``
     - 81.5 ps
   * - ``scan_in[8]``
     - ``core_clk``
     - 86.4 ps
   * - ``scan_in[9]``
     - ``core_clk``
     - 101.1 ps
   * - ``scan_in[10]``
     - ``core_clk``
     - 81.9 ps
   * - ``scan_in[11]``
     - ``core_clk``
     - 95.2 ps
   * - ``scan_in[12]``
     - ``core_clk``
     - 94.4 ps
   * - ``scan_in[13]``
     - ``core_clk``
     - 91.4 ps
   * - ``scan_in[14]``
     - ``reg_clk``
     - 93.5 ps
   * - ``scan_in[15]``
     - ``reg_clk``
     - 79.2 ps
   * - ``scan_en``
     - ``core_clk``
     - 66.8 ps
   * - ``scan_en``
     - ``reg_clk``
     - 83.5 ps

Hand-off views
==============

``make views`` builds every view from the database after the post-route ECO
stage into ``build/flow/views``, beside the GDS in ``build/flow``. A checkout
of the release commit rebuilds the same views with ``make views`` alone.

From release 1.2 on, the chip takes the views of the ECO builds:
``make views VARIANT=lienz_scd_eco1`` writes them into
``build/lienz_scd_eco1/flow/views``, beside that ECO's GDS, and
``VARIANT=lienz_scd_l8_eco1`` does the same for the derivative. ``make`` first
rebuilds the frozen release's layout and then applies the ECO to it. The LEF,
pins, port timing and SDC are the release's, and the view check holds each
Liberty model to the ECO layout's own port timing. The netlist, SPEF and GDS
carry the ECO's added gates.

From release 1.3 the layout also uses the kit's RVT cells: most flops and
clock gates, the hold-repair delay cells and much of the logic are RVT, and
SLVT stays in the survivor-select cone. Every view was timed with the LVT, RVT
and SLVT libraries of its corner, and a chip timer that reads the netlist with
the SPEF needs all three as well. The GDS and LEF are drawn from the kit's
cell layouts of all three.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, with the SRAMs as empty cells of their LEF size
   * - LEF
     - abstract with the signal pins, the M9 supply pins and obstructions on
       M1 to M7
   * - Liberty
     - timing models of the functional and the shift mode at the slow (SS),
       typical (TT) and fast (FF) corners
   * - netlist
     - routed Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the routed block, one file per corner from the kit's one
       set of RC rules
   * - SDC
     - the block's constraints for the functional and shift modes

Each Liberty model is written in a session of its own, one mode at one
corner, from that mode's constraints without their ``set_driving_cell``
lines, and the model writer leaves out the port delays and loads. The shift
constraints leave ``scan_en`` free, so the shift models carry its setup and
hold at every scan flop and clock gate. The model writer keeps the delay of the
wire from an input pin to its first cell at its value for an ideal edge, and
follows every later stage with the input transition; so each data input, and
``scan_en`` where its tree starts far from the pin, has a buffer at its pin
(run 37 of the run records).
Setup and hold arcs include the block's 5% derates and leave out clock
uncertainty, which the chip adds. Clock-to-output arcs carry no derate, so the
chip derates them as any cell arc. Tables start at zero slew on clock and data
pins, and the load axis counts the pin's own capacitance. Time the models with
propagated clocks, because with an ideal clock the model's internal clock-tree
delay is dropped and every clock-to-output arc reads about 200 ps short at the
slow corner.

``make views`` holds every model to the routed layout's own timing of its
ports. From each model it takes five points of every compared table: the
first, middle and last index of the clock transition together with those of
the input transition or the output load, and the two crossed corners (first
clock transition with last input transition or load, and the reverse). A
session for each model then times the layout at those points, with
``set_input_transition`` on the clock and data ports and ``set_load`` on the
outputs. Where a table lacks the middle index of another table of the same
port, the check reads it by linear interpolation, as the chip's timer does.
Every setup, hold and clock-to-output arc of the LLR, bus, report, AXI4-Lite
and scan ports is compared, and the tolerance is a tenth of the clock
uncertainty that the chip adds on each side: 3.5 ps for setup and late
clock-to-output, 0.8 ps for hold and early clock-to-output. The reset and clock
ports, the clock-tree and pulse-width arcs and the output transition tables are
not compared. The run on the release's layout of run 52 gave these worst
differences, layout minus model.

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs
     - Points
     - Setup
     - Hold
     - Late
     - Early
   * - functional, SS
     - 2,560
     - 12,800
     - +0.10 ps
     - -0.01 ps
     - -0.90 ps
     - +0.40 ps
   * - functional, TT
     - 2,560
     - 12,800
     - +0.10 ps
     - +0.01 ps
     - -0.56 ps
     - +0.32 ps
   * - functional, FF
     - 2,560
     - 12,800
     - +0.10 ps
     - +0.01 ps
     - -0.51 ps
     - +0.26 ps
   * - shift, SS
     - 2,568
     - 12,840
     - +0.10 ps
     - -0.01 ps
     - -0.90 ps
     - +0.40 ps
   * - shift, TT
     - 2,568
     - 12,840
     - +0.10 ps
     - +0.01 ps
     - -0.56 ps
     - +0.32 ps
   * - shift, FF
     - 2,568
     - 12,840
     - +0.10 ps
     - -0.01 ps
     - -0.51 ps
     - +0.26 ps

Until release 1.2 the worst setup difference was 2.2 ps at the long bus
entry wires, because the model writer keeps the delay of the wire from a pin
to its first cell at its value for an ideal edge. From release 1.3 the input
port buffers are held at their pins through placement, and setup agrees within
0.1 ps. The derivative's models agree as closely, except ``scan_en`` in its
shift models (+0.3 ps of setup), whose tree starts 19 um from the pin with no
port buffer.

The kit's SRAM views are typical only, so every timing figure that runs
through an SRAM, in the Liberty models too, is an estimate with a 10% derate on
the SRAMs, and their power is an estimate of 3 mW each. The GDS holds no SRAM
layout, so DRC and LVS see the SRAMs only as their LEF pins and blockages.

Speed grade: 950 MHz
====================

``lienz_scd_950`` is the release macro's faster grade for a chip whose core
domain runs at 950 MHz. It carries release 1.2's function (``ID`` reads
0x5CD0_0107) and drops into the release's place. Its LEF is the release's in
outline, every pin shape, pin order, layer and name, and its sign-off
configuration holds that against the release's final layout. Every cycle
count at the interfaces is the release's. Its views are built by
``make views VARIANT=lienz_scd_950`` into ``build/lienz_scd_950/flow/views``,
beside its GDS, and carry the same file names as the release's, so the two
must never be mixed. Figures are from run 58 (``make signoff`` of the grade),
and what a chip sees different from the release is in this table.

.. list-table::
   :header-rows: 1

   * - Item
     - Release ``lienz_scd`` (run 52)
     - Speed grade ``lienz_scd_950`` (run 58)
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 950.6 MHz (1.052 ns)
   * - ``reg_clk``, divided by two outside the block
     - 425 MHz (2.352 ns)
     - 475.3 MHz (2.104 ns)
   * - AXI4-Lite master's share of a ``reg_clk`` cycle (1,180 ps in the
       block's budget)
     - 1,172 ps
     - 924 ps
   * - port budgets (external delays)
     - LLR 530, bus entry 640, bus exit 470, reports 590, AXI4-Lite 1,180 ps
     - the same absolute values
   * - timing models
     - ``build/flow/views``
     - ``build/lienz_scd_950/flow/views``, with the clocks above
   * - power, workload run at TT (estimate)
     - 72.97 mW
     - 82.09 mW, 72.66 mW of it in the SRAMs at 3.36 mW each
   * - supply current at 0.7 V (estimate)
     - 104 mA
     - 117 mA
   * - static IR drop at the M9 pins (estimate)
     - 1.78% ``VDD``, 1.71% ``VSS``
     - 1.99% ``VDD``, 1.91% ``VSS``
   * - core_clk insertion and skew at the registers
     - 268 ps mean, 29.4 ps skew at SS; 151 ps, 19.5 ps at FF
     - 263 ps, 36.1 ps at SS; 148 ps, 21.3 ps at FF

The SRAM allowance of the specification (3 mW each at 850 MHz) is scaled with
the clock to 3.36 mW for power and IR drop alike. The chip's grid must feed the
M9 straps for the current above, and a bump map that feeds them unevenly must
be analysed at chip level as for the release.

The hold times that the grade's fast functional model asks at the worst pin of
each input interface, counted from the clock edge at the block's clock pin,
are 100.3 ps on the LLR stream (``llr_data[34]``), 81.8 ps on the bus entry
(``bus_in_data[93]``), 85.8 ps on ``rpt_ready`` and 104.3 ps on AXI4-Lite
(``axi_araddr[11]``, to ``reg_clk``). In shift mode the fast model asks
100.3 ps at ``scan_in[14]`` and 73.4 ps at ``scan_en`` (to ``core_clk``). All
stay below the tree's mean insertion at FF (148 ps).

Revision B and ECO 2
--------------------

Revision B of ``lienz_scd_950`` supersedes the grade's 1.4 layout. It is the
same macro to a chip (outline, pins, LEF, clocks, port budgets and function),
with 605 spare cells in 46 clusters in its base layers. The clusters stand on a
grid of 7 by 5 sites below the bus corridor and around the register file, the
report queue, the sequencer and survivor selection. Each holds one INV, BUF,
NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, XOR2 and XNOR2, a tie cell and
one or two scan flops (47 flops on ``core_clk`` and 6 on ``reg_clk``, all in
the scan chains). The gates are LVT, and SLVT in the five clusters beside the
selection cone. ``doc/floorplan_950b.png`` frames the clusters.

ECO 2 (``lienz_scd_950_eco2``) is the first metal-only change on revision B.
It needs new masks for M1 to M7 and V1 to V6, and keeps every base layer, M8,
M9, the clock tree and the LEF. A chip that takes revision B can therefore
take ECO 2 later in metal alone. Its views are built by
``make views VARIANT=lienz_scd_950_eco2`` into
``build/lienz_scd_950_eco2/flow/views``. ``doc/eco2.png`` shows the spares it
uses and the nets it reroutes.

The 850 MHz macros (``lienz_scd``, ``lienz_scd_l8`` and their ECO 1 builds)
have no spare cells. A later fix to one of them changes its base layers too,
like ECO 1, and needs a full mask set.

List-size-8 derivative
======================

The derivative ``lienz_scd_l8`` is a second hard macro of the same RTL with
eight paths, for a modem that wants that list size. Its top module and LEF
macro are named ``lienz_scd`` like the release's, and the pins, clocks, modes,
port budgets, pin edges and layers are the same, so it drops into the same
place in the chip with a larger outline. Its views are built by
``make views VARIANT=lienz_scd_l8`` into ``build/lienz_scd_l8/flow/views``,
beside its GDS, and must never be mixed with the release's, whose files carry
the same names. From release 1.2 on, ``ID`` bits [3:0] read the list size and
tell the two apart (see Software). In earlier releases the ID register reads the
same in both variants, so software has to know which macro the chip was built
with.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative ``lienz_scd_l8``
   * - die, core
     - 221.40 x 110.70 um, core 219.24 x 108.54 um
   * - SRAM macros
     - ten: two ``fakeram7_128x64`` channel buffers and eight
       ``fakeregfile_128x64`` path banks
   * - pins
     - 653 signal pins on the release's edges and layers, and the M9 supply
       straps
   * - static IR drop, 3 mW per SRAM
     - 1.78% ``VDD``, 1.71% ``VSS`` (estimate, run 52)
   * - power, workload run at TT
     - 81.73 mW (estimate, run 52)
   * - core_clk insertion and skew at the registers
     - 261 ps mean, 35.3 ps skew at SS; 147 ps, 23.6 ps at FF (run 52)

The hold times that its fast functional model asks at the worst pin of each
input interface are 103.3 ps on the LLR stream (``llr_data[33]``), 98.5 ps on
the bus entry (``bus_in_data[148]``), 93.0 ps on ``rpt_ready`` and 100.3 ps on
AXI4-Lite (``axi_wdata[31]``, to ``reg_clk``), from ``make views`` on run 52's
layout. In shift mode the fast model asks 101.8 ps at ``scan_in[10]`` and
107.0 ps at ``scan_en`` (to ``core_clk``).

Register names in the derivative's netlist
------------------------------------------

Eight path-state arrays of the derivative carry other flop names in its
netlist than in the release's. Synthesis names a flop of an unpacked array by
element and bit. The derivative's netlist instead names these flops as our
sign-off command reads the RTL, so that its register check pairs them, and
``flow/array_names.py`` renames them after synthesis. A chip team's
equivalence or ECO tool that pairs registers by name must map them the same
way. The rule takes the array's declared shape at eight paths.

.. list-table::
   :header-rows: 1

   * - Array (in ``u_list_decoder``)
     - Element shape
     - Netlist name of element ``[k][i]`` bit ``b``
     - Example
   * - ``llr1``
     - 8 x 2 x 7 bits
     - ``llr1[k][(1 - i) * 7 + b]``
     - ``llr1[7][0][5]`` is ``llr1[7][12]``
   * - ``llr2``
     - 8 x 4 x 7 bits
     - ``llr2[k][(3 - i) * 7 + b]``
     - ``llr2[0][3][2]`` is ``llr2[0][2]``
   * - ``pe_hold``
     - 8 x 4 x 7 bits
     - ``pe_hold[((7 - k) * 4 + 3 - i) * 7 + b]``
     - ``pe_hold[0][0][0]`` is ``pe_hold[217]``
   * - ``ps_ptr``
     - 8 x 27 bits
     - ``ps_ptr[(7 - k) * 27 + j]`` for bit ``j``
     - ``ps_ptr[0][1]`` is ``ps_ptr[190]``
   * - ``ps_select_issued``, ``row_select_issued``
     - 8 x 8 bits
     - ``NAME[(7 - k) * 8 + j]``
     - ``ps_select_issued[1][0]`` is ``ps_select_issued[48]``
   * - ``u_crc.syndrome``
     - 8 x 24 bits
     - ``syndrome[(7 - k) * 24 + j]``
     - ``syndrome[7][0]`` is ``syndrome[0]``
   * - ``u_survivor_select.cand_metric``
     - 16 x 12 bits
     - ``cand_metric[(15 - k) * 12 + j]``
     - ``cand_metric[0][11]`` is ``cand_metric[191]``

Each name keeps the cell kind that synthesis appends after a ``$``, as in
``u_list_decoder.llr1[7][12]$_DFFE_PP_``. ``array_names.py --back`` turns a
netlist's names back into synthesis's. The release keeps synthesis's names.

The derivative's view check passes at every compared point, ``scan_en``
included: the ECO stage puts a buffer at the pin of ``scan_en``, so the shift
models follow its whole tree. No margin needs adding to its models. The
figures above come from the derivative's ``make signoff`` (run 40) in the run
records.

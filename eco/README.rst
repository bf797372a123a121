ECOs
====

An ECO changes a released macro on its frozen routed layout. The release's RTL, testbench,
constraints and layout scripts stay as they are, so ``make`` keeps rebuilding the release's
database byte for byte, and the ECO starts from that database. Each ECO is a make variant of its
own, with a build folder, a design description and a sign-off configuration.

ECO 1: list size in ID
----------------------

Release 1.2 is ECO 1 on both macros. The ``ID`` register reads the list size in bits 3:0, so
software can tell ``lienz_scd`` (0x5CD0_0107) from ``lienz_scd_l8`` (0x5CD0_0108). Both read
0x5CD0_0100 in the frozen releases.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Variant
     - Release it patches
     - Build folder, design description, configuration
   * - ``lienz_scd_eco1``
     - ``lienz_scd``
     - ``build/lienz_scd_eco1``, ``eco/lienz_scd_eco1.json``, ``signoff/lienz_scd_eco1.toml``
   * - ``lienz_scd_l8_eco1``
     - ``lienz_scd_l8``
     - ``build/lienz_scd_l8_eco1``, ``eco/lienz_scd_l8_eco1.json``, ``signoff/lienz_scd_l8_eco1.toml``

``eco1/rtl.patch`` gives ``scd_regs`` a ``LIST_SIZE`` parameter, which ``lienz_scd`` passes down,
and builds ``ID`` from it. ``eco1/tb.patch`` makes the testbench expect the list size in ``ID``
bits 3:0. The bench cannot see the list size at its ports, so it takes it from the plusarg
``+list_size=N`` (4 to 8), which every run of the ECO's design description passes, and it fails
without one.

Building
--------

``make VARIANT=lienz_scd_eco1 gds`` runs these steps, each only when its inputs changed:

1. ``eco-source`` copies ``rtl/`` and ``tb/`` into ``build/VARIANT/patched`` and applies the
   patches. The design description lists the patched files.
2. The release's own rules build its layout, and its final database, DEF, netlist, floorplan
   database, floorplan record and scan chains are copied into the ECO's flow folder as
   ``start.*``.
3. Synthesis reads the patched RTL with the release's script and defines.
4. ``flow/eco_patch.py`` compares the routed netlist with the new one and writes the patch.
   Registers, SRAMs and ports keep their names from synthesis to layout, while gates and nets do
   not, so both netlists are simulated on the same 12,288 random patterns at those sources
   (``scan_en`` held low, a third of the patterns mostly 0 and a third mostly 1, so that decodes
   of a whole address are hit). Every register, SRAM input or output port whose next state
   differs is a changed endpoint. Where one OR, AND or XOR gate of the endpoint's old input and a
   net the layout already has gives the new function, that gate is the patch. Otherwise the
   endpoint's cone in the new netlist is copied down to the first nets whose function the layout
   already has, and the gates that the old cone leaves without a load are removed. A net is reused
   only if it is 1 and 0 in at least 64 patterns each. A changed clock enable, a new register, a
   changed output port or a netlist with ``assign`` statements stops the script, since this
   patch style does not cover them.
5. ``flow/functional_eco.tcl`` applies the patch to the start database, places the new cells
   with every other cell locked, puts the start's fillers back wherever no new cell stands,
   reroutes the touched nets incrementally, checks antennas and writes the final database, DEF
   and netlist. The GDS follows from the DEF as for the releases.

The random simulation only finds the endpoints and the nets to reuse. That the patched layout
does what the patched RTL says is proved by the sign-off command's equivalence check against the
new synthesis and its RTL check against the patched RTL.

``make VARIANT=lienz_scd_eco1 signoff`` empties the ECO's flow folder, rebuilds it and runs the
sign-off command and the project's own checks on it. ``make signoff`` without a variant signs
off all five variants, each ECO after its release. The 950 MHz speed grade ``lienz_scd_950``
builds from ECO 1's patched copy of the sources too (``SOURCE_PATCH``), but gets a layout of its
own, so it is no ECO.

Targets
-------

Each configuration includes the locked limits file of its name, which holds the macro's own
limits and outline. Its ``[frozen]`` table compares the final layout with ``start.def`` and
keeps ports, pins, pin order, outline, clock tree and placement. A gate that a patch removes
would be listed by name under ``except``, and ECO 1 removes none. The goals hold the ECO to the
size of its patch.

In ECO 1 the only changed endpoints are the D inputs of the ``axi_rdata`` flops of the set ID
bits, three in ``lienz_scd`` and one in ``lienz_scd_l8``. Their new function is the old one OR
the decode of the ID address, which the layout already has for the ID bits that were set before,
so each gets one OR2 gate. Copying the whole cones instead (``--no-correct``) gave 24 added and 17
removed cells with 89 nets to reroute in ``lienz_scd``, and 7, 5 and 33 in ``lienz_scd_l8``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - ``lienz_scd_eco1``
     - ``lienz_scd_l8_eco1``
     - Basis
   * - cells added
     - at most 3
     - at most 1
     - the patch's OR2 gates
   * - cells removed
     - 0
     - 0
     - no gate is left without a load
   * - cells resized, cells moved
     - 0
     - 0
     - every start cell is locked
   * - nets rerouted
     - at most 10
     - at most 6
     - the nets the patch touches (7 and 3) and three neighbours that the router may move

ECO 2: metal-only, on spare cells
---------------------------------

ECO 2 is register map revision 2 on the speed grade's revision B, whose base
layers carry spare cells (see the plan, section Spare cells and ECO 2). It adds
``STATUS.rpt_held`` and ``REVISION`` and changes metal alone.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Variant
     - Layout it patches
     - Build folder, design description, configuration
   * - ``lienz_scd_950_eco2``
     - ``lienz_scd_950`` revision B
     - ``build/lienz_scd_950_eco2``, ``eco/lienz_scd_950_eco2.json``,
       ``signoff/lienz_scd_950_eco2.toml``

Its sources are ECO 1's patched copy with ``eco2/rtl.patch`` and
``eco2/tb.patch`` applied after ECO 1's. The testbench patch adds the run
``rpt_held`` (a late and a stalled receiver, write-1-to-clear with the counters
kept, a clear swept across the last held edge, resets and ``CTRL.clear``) and
lets the existing checks of ``STATUS`` take the new bit.

``make VARIANT=lienz_scd_950_eco2 gds`` copies revision B's final database in
as ``start.*``, synthesizes the patched RTL and runs ``flow/metal_eco.mk``:

1. ``flow/eco_patch.py --spares`` finds the changed endpoints as for ECO 1 and
   also the new registers. Each new register goes to the nearest free spare
   flop of its clock, and the new gates are built from the spare kinds, each on
   the nearest free spare of its kind. A register behind a clock gate, or a
   kind with no free spare left, stops the script. The patch has only
   ``net``, ``connect`` and ``rewire`` lines.
2. ``flow/metal_eco.tcl`` reconnects the spares in the start database and
   lists the touched nets. ``flow/metal_eco_route.tcl`` reads the patched DEF,
   makes every other net special with its wires as special wires, and routes
   the touched nets on M2 to M7. ``flow/metal_eco_def.py`` splices their wiring
   into the patched DEF, and ``flow/metal_eco_final.tcl`` writes the final
   database, DEF and netlist and checks DRC and antennas.
3. ``metal_eco_def.py compare`` holds the final DEF against the start: no cell
   added, removed, moved or resized (fillers included), no net changed that the
   patch did not touch, and M8 and M9 unchanged. It lists the changed layers,
   which are the masks the change needs.
4. ``flow/metal_eco_timing.tcl`` times setup at SS and hold at FF through the
   used spares, one corner a session. A failing path gets a spare buffer of the
   nearest cluster, in up to three rounds.

In run 66 the patch used 27 spares: three flops and 24 gates (six AND2, five
NAND2, four NOR2, three OR2, three INV, two XOR2 and one AOI21). It reconnected
75 pins, made 24 nets and touched 59, and the stage changed 13 masks (M1 to
M7 and V1 to V6). No path failed, so no spare buffer was added.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - New register
     - Spare flop
     - Distance from its logic
   * - ``u_sequencer.status_rpt_held`` (``core_clk``)
     - ``spare_c21_ff0``
     - 18.9 um
   * - ``u_sequencer.held_clear_seen_q`` (``core_clk``)
     - ``spare_c15_ff0``
     - 2.9 um
   * - ``u_regs.held_clear_toggle`` (``reg_clk``)
     - ``spare_c36_ff1``
     - 30.5 um

The configuration keeps ports, pins, pin order, outline, base layers and clock
tree against revision B's final DEF, and its goals allow no added, removed or
resized cell. A kept fault puts revision B's final layout in ECO 2's place, on
which ECO 2's bench must fail at gate level.

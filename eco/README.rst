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

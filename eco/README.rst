==================
Release 1.1 ECO
==================

Release 1.1 adds the order error, STATUS bit 21, to release 1.0 as an ECO on
its routed database. The interface specification gives the rule in its
section on the order error. Release 1.0's RTL, bench and flow stay as they
are, so ``make layout`` still builds release 1.0's database, and the ECO
starts from that database.

Files
=====

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The flag in ``rqe_sym_load`` and its read in ``rqe_regs``
   * - ``tb.patch``
     - The bench's order run and the bit 21 checks in every other run
   * - ``design.json``
     - The design description of the patched copy in ``build/eco/src``
   * - ``cones.py``
     - Finds the changed cones and writes them out for the edit stage
   * - ``edit.tcl``
     - Patches the cones into the routed database and routes them globally
   * - ``route.tcl``
     - Detailed routing of the changed nets
   * - ``settings.tcl``
     - The ECO's settings
   * - ``picture.tcl``
     - Picture of the new cells and their nets

How it works
============

make applies the patches to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src`` and synthesizes that copy with the release's synthesis
script. The synthesized netlist differs from release 1.0's in hundreds of
places that do not matter, because synthesis makes other choices in logic
that did not change, so the two are compared by function. ``cones.py``
simulates release 1.0's routed netlist and the new netlist over 8,192 random
patterns from the same register, port and macro values, and compares every
register input, clock gate enable, macro input and output port. Only two
differ: the data input of the STATUS read register for bit 21, and the new
flag register, which release 1.0 does not have. The scan outputs are left out,
because the chains are stitched in layout.

For each changed endpoint, ``cones.py`` walks the new netlist back to
registers and ports. A net of that cone whose values over the patterns equal
those of a routed net is taken from the routed netlist, so the new logic hangs
on the existing wiring, and only the rest is copied. Nets of the clock tree,
the scan path and delay cells are never taken, nor nets that are nearly
constant over the patterns, since those say little. A wrong match would show
in the equivalence check of the ECO's netlist against the patched RTL, which
every run makes.

``edit.tcl`` then works on a copy of release 1.0's final database:

1. The fill is removed and incremental global routing starts.
2. The copied gates and the new register are created, the register as its
   scan twin and under its RTL name. The changed endpoint is moved to the new
   cone, and gates of the old cone that drive nothing are removed.
3. Each new cell starts at the mean of the cells it connects to. The register
   is hung on the nearest leaf net of the main clock tree, and goes into the
   scan chain just ahead of the nearest flop on that leaf, so the shift path
   between the two stays on one leaf buffer. The chain list is written again.
4. Every cell that was there before is locked, legalization places the new
   ones, and the locks are released.
5. Every net whose pins changed loses its wires, and global routing ends.

``route.tcl`` routes those nets in detail. From there on, the flow's own
finish stage, GDS merge, views and checks run on the ECO's folder.

A metal-only ECO was not possible, because release 1.0 has no spare cells.
The run record of the ECO says what one would have needed.

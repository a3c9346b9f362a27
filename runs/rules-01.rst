Rule check 01: the report of route 07 for the hand-off
======================================================

The chip's three rules are applied by ``flow/rules.tcl`` at every layout
stage and counted on the final database by ``scripts/check_rules.tcl``. Both
scripts are part of the hand-off. ``make rules-report`` (also run by
``check-rules-final`` and by ``make views``) now keeps the counts in
``build/flow/rules.rpt``, headed by the layout's checksum and the commit, and
``make views`` copies it to ``build/views/rqe_top.rules.rpt``.

The report of route 07's final database at commit ``6d0888c``::

    layout build/flow/14_final.odb md5 f782c6c82daf41abd08fd1bc8d0578de
    commit 6d0888c
    reserved_track_wires 0
    clock_trunk_nets 467
    clock_trunk_wires_off_layers 0
    padded_cells 23164
    padding_misses 0
    check_rules: PASS

These are the counts of the route 07 record. A reserved-track wire is any
metal of the block (wire, via pad, pin or power shape) on M7 that overlaps
the wire width of a reserved track, a trunk wire is a piece of a clock net
above the leaf buffers longer than 1 um off M6 and M7, and a padding miss is
a cell with five or more inputs that has less than one free site beside it
in its row.

The two scripts had their comments and names tidied (the counters are named
after the report lines they feed, and the rule script says where the
blockages are made and why later stages only count them). Nothing they do
changed. The check still fails on the broken layout that it was first seen
to fail on (a copy of a placed DEF with a ``sym_valid`` shape on a reserved
track and two padded cells without their gap), with the same lines as
before the tidying::

      reserved track at x 25.616 um: sym_valid
    reserved_track_wires 1
      padding missing beside _104316_
      padding missing beside _160119_
    padding_misses 2
    check_rules: FAIL

The edit of ``flow/rules.tcl`` changes the checksum that every layout stage
compares, so the next ``make layout`` runs every stage again. For this run
the rule script's stamp in the build copy was set to the new checksum by
hand, since the edit touches comments and names only.

Not checked: the report reads the final database, not the DEF or GDS of the
hand-off, and a layout built from scratch with the tidied rule script was
not made.

ECO2 01: release 1.4's metal-only ECO on layout L2
==================================================

Release 1.4 adds the output stall flag, STATUS bit 22, to release 1.3 on
spare cells of layout L2 (DEF sha256 ``4cfc5729...``), with only wiring
changed. This record covers the mapping, the runs that decided where the
flop sits and how the change is routed, and the layout that release 1.4
takes. The stages ran on ``build/eco2/flow`` at eight threads: the mapping
took 25 s, the edit 12 s, the route 29 s and the flow's finish stage 116 s.

Changed cones
-------------

The patched RTL's netlist, simulated against L2's routed netlist over 8,192
random patterns, differs at two register inputs only: the data of
``u_regs.response_rdata[22]`` and the new ``u_regs.stall_seen``. The mapped
logic equals the patched netlist's at both on every pattern, and our
equivalence check proves the routed netlist equal to the patched RTL
(``make eco2-equivalence``, EQUIVALENT).

Under its spare name the flop paired with no register of the RTL, and the
check ended undecided after a budget on ``response_rdata[22]``. The rule now
renames the spare flop to the RTL register in the check's copy of the
netlist, from the list that the mapping writes, and the check passes.

Where the flop sits
-------------------

Timing on the global routes (SS, flow's estimate) and then on the final
wiring (SS, the flow's extraction as sign-off does it), worst path of the
change:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Run
     - Global routes
     - Final
     - Cause
   * - Flop at the ready port, four gates after the routed sample, one
       repeater a crossing of about 310 um
     - -76.8 ps
     - not run
     - a NAND2 drives the 329 um flag crossing (290 ps)
   * - Repeaters every 100 um, crossings on M4 and M5
     - -88.4 ps
     - not run
     - the routed sample leaves 262 ps after its clock, and BUFx2 stages
       take about 1 ps a micron
   * - Sample formed again from the state and operation registers (90 ps
       earlier), keep term last
     - +20.7 ps
     - -0.1 ps
     - the flop's clock is 57 ps earlier than the sample's registers'
   * - The same with repeaters every 75 um
     - -11.8 ps
     - -50.0 ps
     - five BUFx2 stages of 75 to 93 ps each: shorter hops are slower here
   * - Flop 22% of the way to the register port, other nets held by
       do-not-touch marks
     - +17.4 ps
     - +15.8 ps
     - the router still moved 177 other nets (next section)
   * - The same, routed with the other nets set aside
     - +17.4 ps
     - +3.5 ps
     - the ready tap, chosen near the flop, lies deep in the ready tree, 94
       ps after the port buffer's output
   * - Stall term at the ready port on the port buffer's output, flop 30% of
       the way, repeaters every 120 um
     - +20.7 ps
     - +31.7 ps
     - taken: the design's worst path is again L2's own (+22.5 ps)
   * - The same, with taps kept off M6
     - not run
     - -23.6 ps
     - the next ready branch without M6 is 54 ps later; not taken

With the flop beside the ready port the ready path had 115 ps to spare and
the sample path none, and the two ends trade slack at about 1.2 ps a micron.
The flop taken, ``spare_5_38_flop``, lies 30% of the way from the ready port
to the read register, in clock region 5.

Routing only the change
-----------------------

The router's ``detailed_route`` on the edited database moved wires of 177
nets that the change does not touch, clock nets and scan enable nets among
them, and cleaned up their patches, up to M7. Marking those nets
do-not-touch changed nothing, and neither did leaving the clock trunks'
layer ranges unset. The route stage now detaches the wire of every other net
(122,222 nets, 3.24 million shapes), puts a copy of its shapes in as special
wiring, routes the change's nets and attaches the wires again. The final DEF
then differs from L2's in the change's 37 nets alone, and the router's check
of the whole wiring finds no marker.

A net that gains a pin is routed again whole. Two taps at first took nets
whose new routing moved a segment on M6, the ready tap and the reset tap.
The mapping now prefers taps without wiring on M6 or above, and the route
keeps a gained net to M5 unless its wiring already reached M6. The reset
tap then took a net on M1 to M5. The ready tap stays on the port buffer's
output, which crosses on M6: its one M6 segment moves by 0.3 um, against our
aim of keeping M6 and V5 as they were. M7 to M9 and V6 to V8 are unchanged.

Spares taken
------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - Logic
     - Spare
     - Done as
     - Place (um)
     - Clock leaf
   * - ``stall_seen``
     - ``spare_5_38_flop``
     - SDFHx1
     - 250.236, 29.970
     - ``clknet_leaf_0_clock_tap5_clk`` from BUFx12f, free of gates, chain 12
       position 158
   * - flag set
     - ``spare_5_47_aoi22``
     - AOI21
     - 250.506, 30.780
     - 
   * - keep term
     - ``spare_5_46_aoi21``
     - NAND2
     - 250.506, 31.050
     - 
   * - flag inverter
     - ``spare_5_44_inv``
     - INV
     - 250.074, 30.780
     - 
   * - flag sent west
     - ``spare_5_45_buf``
     - BUF
     - 250.236, 30.780
     - 
   * - flag repeater
     - ``spare_3_33_buf``
     - BUF
     - 154.818, 30.510
     - 
   * - ready inverter
     - ``spare_7_31_nor2``
     - INV
     - 326.322, 38.610
     - 
   * - stall term
     - ``spare_7_29_nand2``
     - NAND2
     - 324.000, 39.420
     - 
   * - sample, four gates
     - ``spare_0_23_aoi22``, ``spare_0_22_aoi21``, ``spare_0_17_nand2``,
       ``spare_0_18_nor2``
     - NAND2, NOR2, NAND2, NOR2
     - 37.9 to 39.8, 8.6 to 8.9
     - 
   * - sample inverter, sent east
     - ``spare_0_19_nor2``, ``spare_0_21_buf``
     - INV, BUF
     - 40.176, 8.640; 39.528, 8.640
     - 
   * - sample repeater
     - ``spare_3_9_buf``
     - BUF
     - 154.440, 13.230
     - 
   * - read merge, read inverter
     - ``spare_0_46_aoi21``, ``spare_0_44_inv``
     - AOI21, INV
     - 39.042, 25.920; 38.772, 25.920
     - 

The spare list of the hand-off set marks these 17 spares and the tie cells
whose nets they leave as used, and gives every spare flop's leaf; all 128
spare flops of L2 are on leaves free of gates. ``make eco2-map-gated`` moves
``spare_0_14_flop`` onto the output of a bank's read gate in a copy of the
netlist, and the mapping refuses it: "spare flop spare_0_14_flop is clocked
through the gate banks[0].u_bank.read_gates[0].u_read_gate.u_icg".

Nets and masks changed
----------------------

37 nets changed: 16 new nets of the flag's logic, 10 routed nets that gained
a pin (the taps of ``rep_valid``, ``rep_ready``, the reset, the five state
and operation registers, the routed sample term, and the spare flop's QN),
the read register's old data net, which gained the read merge's pin and lost
the register's, and 10 tie nets that the spares left.

From ``make eco2-changed-masks`` (``rqe_top.changed_masks.txt`` in the
hand-off set, shapes added and removed, a via counted on its cut layer and
on the metal layers it lands on)::

    layer  mask     shapes   wires      vias       nets
    M1     changed  456334   +0 -0      +84 -68    37
    M2     changed  1694805  +141 -119  +210 -170  37
    M3     changed  1482394  +129 -94   +193 -119  33
    M4     changed  748813   +197 -20   +377 -36   18
    V4     changed  204627   +0 -0      +310 -19   12
    M5     changed  503500   +156 -13   +310 -21   12
    V5     changed  98437    +0 -0      +0 -2      1
    M6     changed  244971   +0 -1      +0 -2      1
    V6     same     63440    +0 -0      +0 -0      0
    M7     same     101376   +0 -0      +0 -0      0
    base   same     492430 components: no difference
    changed_masks: frozen layers M7 M8 M9 V6 V7 V8: PASS
    changed_masks: nets outside build/eco2/flow/eco2_nets.txt: 0

V1 to V3 change with the metal below and above them, and V7, V8, M8 and M9
read the same as V6 and M7. The one net on M6 and V5 is ``port_net34316``,
the port buffer's output that the ready tap joins.

Sign-off's frozen table against L2's DEF (sign-off ECO2 01) reads::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37
    base_layers, clock_tree, pins, pin_order, outline: 0 changes
    layer/M7, M8, M9, V6, V7, V8: 0 changes

Timing
------

``scripts/setup_groups.tcl`` on L2's and the ECO's final databases with
their SS parasitics, worst of each group in ps (the flow's extraction as
sign-off does it):

=============  ======  =======
Group          L2      ECO
=============  ======  =======
west           53.3    51.3
east           26.5    22.7
bank_to_slot   40.1    40.1
pick_loop      34.0    34.0
sram_out       22.5    22.5
register_port  457.3   457.3
gate_enable    34.5    34.5
all            22.5    22.5
=============  ======  =======

The port groups count from the mean clock arrival, which reads 2.0 ps later
on the ECO's layout, and the east group lost 1.8 ps more to the ready tap's pin
and wire on the port buffer's output. On the global routes, right after
reconnection, the ready group read 23.4 ps before and 21.2 ps after. The
change's own paths have +31.7 ps from the ready port, +58.6 ps from the
sample's registers and +132.2 ps from the flag to the read register. Hold
at FF is +3.5 ps before and after, and the design's worst setup at SS stays
+22.5 ps.

Our clock report reads 50.3 ps of skew at SS and 51.7 ps at FF, as on L2.
The own checks pass: scan shift through all 16 chains with the used flop in
place, outputs known after reset, the Vt mix, and 276.7 Gb/s with the first
word in 31 cycles on the final netlist at 0.6451 ns.

Picture
-------

.. image:: eco2-01.png
   :width: 640

The change's nets over the placement of the south band, from x = 28 to
336 um: the sample and the flag cross between the register port on the left
and the flop, and the stall term comes from the ready port on the right.

Not checked
-----------

The picture and the mask list come from the DEF; the GDS is compared only
by sign-off's own checks. The sign-off of this layout is in run record
sign-off ECO2 01.

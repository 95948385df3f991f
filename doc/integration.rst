Gableroof-LSE integration notes
===============================

Gableroof-LSE (top module ``lse``) takes six-beat pixel records from the depth
head, keeps the eight most likely depth bins of each pixel and adds their
softmax-weighted features into a 16 x 16 bird's-eye-view tile, which it sends
to the BEV encoder as INT8 when the NPU sequencer closes the tile. It is one
flat ASAP7 macro with eight ``fakeram_256x128`` SRAMs, timed at 888 ps
(1.125 GHz) at SS, and the vision NPU holds four instances, one per camera
pair. What the block does at its ports is specified in the Gableroof-LSE
interface and how it does it in the Gableroof-LSE specification. These notes
give what the chip around the four instances has to provide.

The block is signed off: the closing run R8, one ``make signoff`` from a
clean clone at commit fcbdae5, gives SIGNOFF PASS and meets every port
budget, hold and clock figure below. Figures come from run R8, its final
database (``6_final.odb``), its sign-off run and the views that ``make
views`` wrote from it, unless a figure names another run.

Outline and pins
----------------

The macro is a rectangle twice as wide as it is tall with its origin at the
lower left corner. The die is 284.04 x 142.02 um (frozen), and the core,
275.40 x 137.70 um, sits 4.32 um inside the west and east edges and 2.16 um
inside the south and north edges. The eight SRAMs stand along the south
edge, which has no pins.

Every signal pin is a shape on the die edge, 24 x 84 nm on M4 and M5 and
32 x 69 nm on M6 and M7. On the west and east edges the bits run in
descending order from south to north. The positions below are pin centres in
run R8.

===========  ==============================================  =====  ========================
Edge         Pins                                            Layer  Position (um)
===========  ==============================================  =====  ========================
west         ``pix_tdata[127:0]``                            M4     y 0.73 to 25.12, 0.192
                                                                    apart
west         ``pix_tvalid``, ``pix_tlast``, ``pix_tready``   M4     y 25.31, 25.50, 25.69
west         ``pix_tdata[255:128]``                          M6     y 116.56 to 140.94
east         ``bev_tdata[127:0]``                            M4     y 88.28 to 112.67, 0.192
                                                                    apart
east         ``bev_tvalid``, ``bev_tlast``, ``bev_tready``   M4     y 112.86, 113.05, 113.24
north        ``clk``, ``rst_n``                              M5     x 145.88, 142.04
north        ``apb_pclk``, ``apb_presetn``, the APB pins     M7     x 134.99 to 149.01
             that the block reads, ``tile_end_valid``,
             ``tile_end_ready``, ``scan_*``
north        ``apb_paddr[1:0]``, ``apb_penable``,            M5     x 277.60 to 283.16
             ``apb_pwdata[31:5]``
===========  ==============================================  =====  ========================

The last row holds the 30 APB inputs that the block never reads (the
interface, sections Ports and Registers). They reach no cell inside, so the
pin placer put them in the north-east corner, and the top may leave them
open.

Inside the outline the block routes signals on M1 to M7 and its grid on M1,
M2 and M5 to M9. The abstract blocks M1 to M8 over the whole outline except
for a notch of the layer's minimum spacing round each signal pin (24 nm on M4
and M5, 32 nm on M6 and M7), so a wire from the top reaches a pin from
outside the outline on the pin's own layer. M9 carries only the supply pins and is free elsewhere.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, shared by the logic and the
SRAMs, with no power gating. Its pins are the M9 straps of its grid: 1.6 um
wide, running from y 2.151 to 139.869 um, and alternating every 5.4 um.

=======  ======  ======================  =============================
Net      Straps  First and last centre   Pitch
                 x (um)
=======  ======  ======================  =============================
``VSS``  26      7.02 and 277.02         10.8 um
``VDD``  25      12.42 and 271.62        10.8 um
=======  ======  ======================  =============================

There is no supply pin on a lower layer, so the chip's grid must land on these
straps on M9, for example with straps of its own at the same pitch.

The sign-off's static drop analysis of run R8 fed each net at all of its M9
pin shapes and took the power of the workload bench run, 73.2 mW at TT and
0.70 V, of which 49.4 mW is in the SRAMs. That is about 105 mA for each
instance.

=======  ==============  ===================================================
Net      Worst drop      Where
=======  ==============  ===================================================
``VDD``  7.22 mV, 1.03%  ``clock_free_root10723`` at (189.27, 70.47)
``VSS``  6.77 mV, 0.97%  ``clock_free_root10723`` at (189.27, 70.20)
=======  ==============  ===================================================

The specification's limit of 3% per rail is met by the block on its own, but
at the SoC the drops of the levels add. We therefore share the SoC's 3% as
follows: 1.1% inside the block, counted from its M9 pins, and 1.9% (12.0 mV
at 0.63 V) for the package, the SoC grid and the NPU grid up to the block's
M9 pins. The first proposal gave the block 1.0%, which run R5 met (0.93%);
run R7 read 1.03% on VDD (R8 the same), so the block's share was raised to 1.1% and taken
from the share above. The split is the block's proposal, and the chip team
still has to agree it. The SRAM power rests
on the kit's typical-only model, so both drops are estimates.

Clocks
------

============  ============  ========  =========
Port          SDC clock     ``func``  ``shift``
============  ============  ========  =========
``clk``       ``core_clk``  888 ps    10 ns
``apb_pclk``  ``apb_clk``   10 ns     10 ns
============  ============  ========  =========

The two clocks are asynchronous in both modes. Every crossing is synchronized
inside the block, and the top needs no phase relation between them. In
``shift`` the tester drives both clocks at 100 MHz, and ``apb_pclk`` must
reach the block in test because chain 8 runs on it.

The block has its own tree from each clock pin. The port budgets count from
the mean clock arrival at the block's registers, so the chip's tree must
clock each neighbour's port registers at the block's pin arrival plus that
mean. The insertion is the range from the earliest to the latest register or
SRAM clock pin, read by flat timing with on-chip variation and the
constraints' transition at the clock pin, which makes it a few ps later than
the means.

===============  ===================  ==================  ==================
Clock            Figure               SS                  FF
===============  ===================  ==================  ==================
``core_clk``     mean register        357.7 ps            234.9 ps
                 arrival
``core_clk``     insertion            298.2 to 450.9 ps   203.4 to 283.1 ps
``apb_clk``      mean register        58.3 ps             35.7 ps
                 arrival
``apb_clk``      insertion            61.6 to 63.4 ps     37.4 to 38.8 ps
===============  ===================  ==================  ==================

The means are the sign-off's figures for run R8 (277.5 ps and 43.9 ps at TT).
The port registers of ``core_clk`` lie within 24.3 ps of the mean at SS,
17.0 ps at TT and 13.8 ps at FF. The earliest ``core_clk`` pins are the SRAM
clock pins, which the tree leads on purpose (the specification, section
Clocking).

A transition at a clock pin delays the whole tree. In run R5, 60 ps at
``clk`` moves every port's slack by up to 17 ps. The Liberty views carry this
as a table over the clock pin's transition from 0 to 60 ps. The chip's tree
should keep the transition at each clock pin under 60 ps at SS, where the
views end, and its jitter must fit in the 27 ps setup and 8 ps hold
uncertainty that the block is timed with.

Port budgets
------------

A budget is the part of the period that lies outside the block. It counts
from the mean clock arrival at the block's registers, not from the clock pin.
The neighbour's clock to output, the wire between the blocks and the
neighbour's own clock skew against that mean must fit in it. Hold is checked
with an outside delay of 0 ps, which no path outside may undercut at FF.

=================  ==================================  ============  ==============  ======  ======
Interface          Ports                               Clock         ``func``        Load    Edge
=================  ==================================  ============  ==============  ======  ======
west pixel stream  ``pix_tdata``, ``pix_tvalid``,      ``core_clk``  355 ps in and   2 fF    west
                   ``pix_tlast``, ``pix_tready``                     out
east BEV stream    ``bev_tdata``, ``bev_tvalid``,      ``core_clk``  445 ps in and   8 fF    east
                   ``bev_tlast``, ``bev_tready``                     out
tile control       ``tile_end_valid``,                 ``core_clk``  445 ps in and   8 fF    north
                   ``tile_end_ready``                                out
APB                ``apb_*``                           ``apb_clk``   4.0 ns in and   8 fF    north
                                                                     out
scan               ``scan_en``, ``scan_in``,           both          inputs held at  8 fF    north
                   ``scan_out``                                      0, outputs
                                                                     false path
=================  ==================================  ============  ==============  ======  ======

In ``shift`` every port has 4.0 ns in and out on its own clock, and
``scan_en`` has 4.0 ns on both clocks. The budgets assume a
``BUFx4_ASAP7_75t_L`` driver at every input, so the top must drive each pin
at least that strongly and load no output with more than the figure above.
``rst_n`` and ``apb_presetn`` are not timed against a clock. Inside the block
each has 888 ps from the pin to its synchronizer.

Protocols
---------

The streams and the tile control port are AXI4-Stream handshakes on
``clk``. The record format, the framing rules and what happens when a marker
meets a record in flight are given in the Gableroof-LSE interface, sections
Pixel records and Tile control and drain. Two points concern the neighbours
directly. The sequencer must present a tile's marker no earlier than the
cycle in which the tile's last beat is accepted, and ``tile_end_ready`` stays
low until the drained tile's last beat has been taken on the east stream. With
no record in flight the first east beat follows the marker's acceptance in
cycle 9 at the latest (the interface, section Drain latency), and the BEV
encoder times its weight fetch against that figure.

The register file is APB3 with wait states on ``apb_pclk``. An access to a
core register typically takes four to six ``apb_pclk`` cycles and ends with
``apb_pslverr`` while the core is in reset. The map is in the interface,
section Registers.

``rst_n`` and ``apb_presetn`` are active low, asynchronous, and synchronized
inside the block on their own clocks, so the top needs no synchronizer for
them. Each may be asserted alone. The minimum low times, the edge at which
each takes effect and the APB windows around both are given in the interface,
section Resets. A core reset during a drain ends the east stream without
``bev_tlast``, so the BEV encoder must drop an open tile when the block's
``rst_n`` is asserted, and must see that reset or be told of it by the reset
controller.

Test
----

Scan replaces every flop. The chains are stitched by location after the clock
tree, and no chain crosses clocks.

=======  ============  =============================  ================================
Chain    Clock         Flops in run R8                Ports
=======  ============  =============================  ================================
0 to 7   ``core_clk``  1,418, 980, 1,301, 1,105,      ``scan_in[i]`` to ``scan_out[i]``
                       1,190, 1,199, 1,199, 1,198
8        ``apb_clk``   38                             ``scan_in[8]`` to ``scan_out[8]``
=======  ============  =============================  ================================

The nine chains hold all 9,628 flops. One load of the longest chain takes
1,418 shift cycles, 14.2 us at 100 MHz. Each chain starts at a flop clocked
no later than the tree's mean, which is why the lengths differ. The ASAP7
scan flop has only a QN output, so a chain inverts where it holds an odd
number of inversions between its ports: in run R8 chains 2, 3, 5 and 6
invert and the others do not.

``scan_en`` enables shift in all nine chains and is also the test enable of
every clock gate, so all registers are clocked during shift. In ``shift`` it
is timed against both clocks with 4.0 ns outside, and each budget holds at
that clock's registers only, because the two clocks are asynchronous. The
hand-off constraints of ``shift`` on the views of run R8 (``lse.v`` and
``lse.spef``, one corner a session, ``make report-scan-en``) leave
``scan_en`` this much slack at the registers of each clock:

==============  ==============  ===============  ==============
Registers       Setup at SS     Hold at SS       Hold at FF
==============  ==============  ===============  ==============
``core_clk``    3.74 ns         71.0 ps          27.5 ps
``apb_clk``     5.42 ns         49.5 ps          18.9 ps
==============  ==============  ===============  ==============

In ``func`` the top must hold ``scan_en`` at 0, and the constraints also hold
``scan_in`` at 0. Each ``scan_out`` then follows the last flop of its chain
and carries no meaning (the interface, section Ports).

Shift-mode hold is met at every corner in run R8 (+8.2 ps at SS, +6.5 ps at
TT, +5.2 ps at FF), after the ECO stage's shift session added six hold
buffers. Run R5 had missed it by 33.2 ps at SS from ``scan_in[3]``.

Hand-off views
--------------

``make views`` writes the views into ``build/lse/views/`` from the final
stage's database, layout and parasitics and the committed mode constraints,
and ``make check-views`` holds each of them to the layout that it came from.
``make signoff`` runs both.

=========================  ===================================  =======================================
File                       Content                              Checked against
=========================  ===================================  =======================================
``lse.gds``                the final stage's stream, with the   the final stream byte for byte, and the
                           kit's cell layouts                   LEF: outline, every pin shape and label
``lse.lef``                abstract: outline, pins, M9 supply   the database's size, pin names, layers,
                           pins, blockage with pin notches      shapes and edges, and the GDS, whose
                                                                metal lies inside the outline, with only
                                                                the pin's own net in each notch and M9
                                                                only at supply pins
``lse_ss.lib``,            timing models at SS and FF, late     flat timing of the routed database at
``lse_ff.lib``             clock to output                      the same corner, port by port
``lse_ss_early.lib``,      the same with the earliest clock to  as above, and equal to the late view in
``lse_ff_early.lib``       output, for hold                     every other table
``lse.v``                  netlist without fill and taps        the database's cells and ports
``lse_pg.v``               netlist with supply pins and every   every cell with ``VDD`` and ``VSS``
                           cell, for LVS
``lse.spef``               the final stage's extraction         read on ``lse.v``: every driver with a
                                                                load annotated
``lse_func.sdc``,          stand-alone mode constraints         read on ``lse.v`` with no warning, and
``lse_shift.sdc``                                               naming no helper of the sign-off
=========================  ===================================  =======================================

The Liberty views are written in one session for each corner, which loads
only that corner's libraries and times the functional mode without the input
driving cell, since ``write_timing_model`` would count a driving cell into
every arc. That command also sets the derates aside while it times the ports,
which left the first R5 models about 30 ps optimistic at the port registers.
So every arc is taken again from the flat timing with the block's derates (5%,
and 10% on the SRAMs): the setup and hold at each input as a table over the
transition at the data pin (0 to 100 ps) and at the clock pin (0 to 60 ps),
and the clock to output as a table over the clock pin's transition and the
load, fitted to the flat timing at the output's budget load and at 40 fF
more. The clock tree paths carry the insertion above.

The views carry the block's own on-chip variation. The top should set the
cell derate of the four instances to 1.0 to avoid counting it twice on clock
to output (checks are not derated), and should read each early view with
``read_liberty -min`` beside the late one. With the late view alone, output
hold at the top is optimistic by up to 88 ps at SS and 53 ps at FF
(``bev_tdata[126]``). The top must also be timed with propagated clocks: on an
ideal clock OpenSTA takes the clock pin for the block's registers and
subtracts the model's clock tree from every check. There is no view of
``shift``, and scan timing at the top uses ``lse.v``, ``lse.spef`` and
``lse_shift.sdc``.

The hand-off constraints name a register near the mean arrival of each clock
with ``-reference_pin``, which is standard SDC and right at every corner,
and give the means in their header. With both corners loaded they picked
``u_select.sort_q[3][3]_reg/CLK`` for ``core_clk``, which arrives 9.3 ps after
the mean at SS and 4.7 ps after it at FF. The sign-off picks a register for
each corner and took ``u_select.sort_q[3][4]_reg/CLK`` at SS, which arrives
within 0.1 ps of the other.

The check's figures on run R8 are below. Flat and model slacks are taken at
each port and edge with port delays of 0 ps, so that they compare the arcs
themselves. The tolerance is 2 ps, a quarter of the hold uncertainty.

==================================================  =================  =================
Check                                               SS                 FF
==================================================  =================  =================
LEF against database and GDS                        498 of 498 pins    (no corner)
                                                    equal
setup and hold at the inputs, ideal transition      0.002 ps           0.003 ps
clock to output, budget load, late and early        below 0.001 ps     below 0.001 ps
inputs at 40 ps data and 45 ps clock transition     0.56 ps            0.30 ps
clock to output at 45 ps clock transition           0.35 ps            0.22 ps
clock to output at 32 fF                            1.30 ps            0.79 ps
insertion against the flat clock latency            equal              equal
``lse_func.sdc`` on ``lse.v`` and ``lse.spef``      setup +7.40 ps,    (not run)
                                                    hold +15.73 ps
``lse_shift.sdc`` on ``lse.v`` and ``lse.spef``     setup +474.65 ps,  (not run)
                                                    hold +8.15 ps
==================================================  =================  =================

The readback of the hand-off constraints gives the sign-off's own worst
slacks at SS for both modes, with no unmatched object. Of the 65 drivers
that the parasitics leave out, none has a load (unread inputs and clock load
cells).

Each check was seen to fail once on an edited copy of the R5 views:

====================================================  ==========================================
Fault planted in a copy                               Items that failed
====================================================  ==========================================
``pix_tdata[5]`` moved 48 nm north in the LEF         ``lef/pin_shapes``, ``lef/blockage``,
                                                      ``gds/pins``
LEF width 282.0 um                                    ``lef/size``, ``lef/pin_edges``,
                                                      ``lef/blockage``, ``gds/outline``,
                                                      ``gds/inside``
``bev_tlast`` renamed in the LEF                      ``lef/pin_names``, ``gds/pins``,
                                                      ``gds/notches``
M5 blockage over the whole outline                    ``lef/blockage``
an ``apb_psel`` wire in the notch of ``rst_n`` (GDS)  ``gds/notches``, ``gds/stream``
one cell left out of ``lse.v``, one ``VDD``           ``netlist/plain``, ``netlist/supply``
connection out of ``lse_pg.v``
setup, hold, clock to output (late and early) and     each of the matching ``liberty/ss`` items,
insertion each moved 5 ps in the SS views, hold in    and ``liberty/ss/pair`` for the late
both the early and the late view                      view's hold
clock to output of ``bev_tdata[3]`` left out of the   ``liberty/ff/arcs``, ``liberty/ff/read``,
FF view                                               ``liberty/ff/pair``
``pix_tvalid`` misspelled in ``lse_func.sdc``         ``sdc/func/readback``
``lse_shift.sdc`` sourcing the sign-off helper        ``sdc/shift/standalone``
the first net left out of ``lse.spef``                ``spef/stream``, ``spef/annotation``
====================================================  ==========================================

The views have these known weaknesses:

* The LEF carries no antenna figures, because the kit has no antenna rules.
* The Liberty tables end at 100 ps of data and 60 ps of clock transition, and
  beyond that the timer extrapolates.
* The models hold the port arcs of ``func`` only. The paths inside the block
  are timed by the block's own sign-off.

Estimates
---------

The SRAM has a typical view only, which the block's timing derates by 10% at
both corners. Figures that rest on it are estimates: the power and static
drop, the timing of the SRAM read and write paths inside the block, and the
earliest clock insertion, which ends at the SRAM clock pins with the model's
typical pin capacitance. No port arc of the views passes through an SRAM.

Release 1.1
-----------

Release 1.1 adds one register for the BEV encoder's firmware and changes
nothing else at the ports. It is made as an ECO on release 1.0's final
database (the specification, ECO for release 1.1), and its views are
written into ``build/lse_clip/views/`` by ``make eco-clip-views``, with the
same file names as release 1.0's. Figures in this section come from run E8
(run record E5 to E8), its sign-off runs and the views that it wrote.

========================  ==============================  ==============================
Item                      Release 1.0                     Release 1.1
========================  ==============================  ==============================
``ID`` at 0x000           0x4C534501                      0x4C534502
0x014                     unmapped, ``apb_pslverr``       ``CLIPPED``, read only, bits
                                                          13:0 (interface, Clipped
                                                          bytes)
ports, pins, pin order,   as in Outline and pins          unchanged (the sign-off's
outline                                                   frozen check)
cells                     63,028 placed                   63,491 placed, 569 added
                                                          and 106 removed, none moved
setup at SS               +7.40 ps                        +6.64 ps
hold at FF                func +5.21 ps, shift +5.2 ps    func +3.72 ps, shift +3.72 ps
power at TT               73.24 mW                        73.13 mW
scan chain 7              1,198 flops, not inverting      1,217 flops, inverting
========================  ==============================  ==============================

Software tells the releases apart by ``ID``: an access to 0x014 ends with
``apb_pslverr`` on release 1.0 and returns the count on release 1.1. The
count is cleared at every marker's acceptance, so firmware that needs every
tile's count must read it before the next marker is accepted (interface,
Clipped bytes).

The 19 new registers join scan chain 7, which grows from 1,198 to 1,217
flops and, with an odd number of added inversions, now inverts between
``scan_in[7]`` and ``scan_out[7]``. Test patterns for release 1.0 do not
apply to release 1.1. The longest chain is still chain 0 (1,418 flops).

The LEF is byte for byte release 1.0's: the outline, the pins and their
shapes are unchanged, and the blockage covers the whole outline apart from
the pin notches, so it does not follow the routing.

The Liberty views keep every arc, and each ``apb_prdata`` pin keeps its one
arc from the rising edge of ``apb_pclk``: the pins are still driven straight
by the ``prdata_q`` registers, and the ECO changed only the logic in front of
them (bits 0 and 1 carry the new ``ID``, and the read multiplexer feeds
``core_rdata_q``). The ECO routed every signal wire of the block again, so
the arcs' values moved: by up to 4.1 ps at SS and 2.1 ps at FF against
release 1.0's views (a one-off comparison of every number in the two
views' ``apb_prdata`` pin groups, E8 against R10; not a project check). A top that was closed on release 1.0's views should be timed again on
release 1.1's.

Release 1.1 carries no spare cells. Its ECO placed its new cells into room
that fill cells had held and routed the whole block again, so a change
after tape-out on release 1.1 is a change of the base layers and needs new
masks for every layer. Release 1.2 adds the spares.

Release 1.2
-----------

Release 1.2 is the tape-out database: release 1.1 with 614 spare cells in
46 modules, so that a fix after tape-out costs metal masks only. Nothing at
the ports changes. ``ID`` still reads 0x4C534502, and the ports, pins, pin
order and outline are release 1.1's (the sign-off's frozen check). The
views are written into ``build/lse_spare/views/`` by ``make
eco-spare-views``, with the same file names as before. Figures in this
section come from run R12 and its sign-off runs.

========================  ==============================  ==============================
Item                      Release 1.1                     Release 1.2
========================  ==============================  ==============================
``ID`` at 0x000           0x4C534502                      0x4C534502
ports, pins, pin order,   as in Outline and pins          unchanged (the sign-off's
outline                                                   frozen check)
cells                     63,491 placed                   64,105 placed, 614 added,
                                                          none moved or removed
setup at SS               +6.64 ps                        +3.22 ps
hold at FF                func +3.72 ps, shift +3.72 ps   func +5.29 ps, shift +5.29 ps
power at TT               73.13 mW                        73.13 mW
scan chains               9,647 flops                     the same 9,647 flops; the 118
                                                          spare flops are on no chain
========================  ==============================  ==============================

.. list-table::
   :header-rows: 1

   * - Modules
     - Cells of each module
     - Where
   * - ``spare_north_00`` to ``spare_north_09`` (logic)
     - 2 ``SDFHx1_ASAP7_75t_L``, 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx1``,
       ``AOI22x1``, ``OAI22x1``, ``XNOR2x1`` (RVT), ``BUFx2_ASAP7_75t_L``,
       ``TIELOx1``
     - north band, y 99.5 um, x 18.1 um and every 27.54 um to 266.0 um
   * - ``spare_top_00`` to ``spare_top_09`` (clock)
     - 4 ``SDFHx1``, ``ICGx1_ASAP7_75t_L``, 2 ``NAND2x1``, ``NOR2x1``,
       ``INVx1``, ``AOI22x1``, ``OAI22x1``, ``XNOR2x1``, ``BUFx2``,
       ``TIELOx1``
     - north band, y 126.5 um, the same x
   * - ``spare_west_00`` to ``spare_west_05`` (logic)
     - as ``spare_north``
     - west band, x 17.0 and 42.3 um, y 14.4, 43.2 and 72.0 um
   * - ``spare_lane_00`` to ``spare_lane_15`` (logic)
     - as ``spare_north``
     - lane l's slice column, halfway between its read and write blocks
   * - ``spare_hold_00``, ``spare_hold_01`` (hold)
     - 7 ``SDFHx1``, ``ICGx1``, 2 ``NAND2x1``, ``NOR2x1``, 2 ``INVx1``,
       ``TIELOx1``
     - 5 um west and east of the ``CLIPPED`` count's registers
       (``u_drain.clipped_q``)
   * - ``spare_read_00``, ``spare_read_01`` (read)
     - 7 ``AOI22x1``, 7 ``INVx1``, ``TIELOx1``
     - 5 um west and east of the register file's read data
       (``u_apb.core_rdata_q``)

A spare is named ``MODULE_KIND_INDEX`` (``spare_lane_05_flop_1``), the tie
cell ``MODULE_tie_0`` and its net ``MODULE_low``. Every input of a module is
on its tie net, every output is open, and every spare and tie net is marked
dont_touch. The spare flops are on no scan chain. ``runs/spare.png`` shows
the modules in red on the final layout.

A metal-only change takes a spare in this order:

#. Take the dont_touch mark off the cells and the tie net that it uses
   (``setDoNotTouch 0``), since a dont_touch net takes no new connection.
#. Disconnect the inputs that the change uses from the tie net and connect
   them and the outputs to their new nets. Leave unused inputs on the tie
   net.
#. A flop taken into use joins a scan chain by metal after the flop that
   ends a leaf group, as release 1.1's new registers did, and its clock
   pin goes on the leaf net that clocks the registers that it reads.
#. Route only the changed nets with every other wire held, and time the
   result against the sign-off.

The last step is not proven on this block. Three attempts to route the
spares' own tie nets that way failed the router's checker, because with
the other nets held as special nets the router does not apply the corner
and end-of-line rules to their shapes (runs SP1 to SP3 in
run record SP1 to SP4). Release 1.2 was therefore routed as a whole
block again, and a metal-only change must start from that finding.

The LEF is byte for byte release 1.1's. The Liberty views keep every arc,
but the whole-block route moved their values again, so a top that was
closed on release 1.1's views should be timed again on release 1.2's.


Release 1.3
-----------

Release 1.3 adds one read-only register, ``LAST_CLIPPED`` at 0x018: the
whole ``CLIPPED`` count of the last tile whose last beat was taken
(interface, Clipped bytes). It is built as a metal-only change on release
1.2's final database: no cell is added, removed, resized or moved, fill
included, and only connections and wires change (the sign-off's frozen
check, with ``base_layers`` kept). The views are written into
``build/lse_held/views/`` by ``make eco-held-views``, with the same file
names as before. Figures in this section come from run H9 (run record H1 to H9) and its
sign-off runs. Run R13, which declares release 1.3 at eca601f (run record
R13), and run I2, one ``make signoff`` from an empty build folder at
7949500 (run record I2), gave the same.

========================  ==============================  ==============================
Item                      Release 1.2                     Release 1.3
========================  ==============================  ==============================
``ID`` at 0x000           0x4C534502                      0x4C534503
0x018                     unmapped, ``apb_pslverr``       ``LAST_CLIPPED``, read only,
                                                          bits 13:0
0x01C and above           unmapped, ``apb_pslverr``       unmapped, ``apb_pslverr``
ports, pins, pin order,   as in Outline and pins          unchanged (the sign-off's
outline                                                   frozen check)
cells                     64,105 placed                   the same 64,105 in the same
                                                          places; 57 spares connected
setup at SS               +3.22 ps                        +3.92 ps
hold at FF                func +5.29 ps, shift +5.29 ps   func +4.52 ps, shift +4.52 ps
power at TT               73.13 mW                        72.98 mW
scan chain 3              1,105 flops, inverting          1,119 flops, inverting
masks                     (tape-out set)                  13 replaced, M1 to M7 and V1 to V6
========================  ==============================  ==============================

When it changes. ``LAST_CLIPPED`` takes the tile's whole count at edge L+1,
one edge after the tile's last beat is taken at L, and keeps it until the
edge after the next tile's last beat. A read sampled at edge S returns the
count of the last tile whose last beat was taken at S-2 or earlier, and 0
if no tile has drained since the core reset. A core reset clears it (0 from
the edge after the reset takes effect until the first drain after it ends),
an APB reset does not, and a write has no effect and no error.

Software. Firmware no longer needs the tile source to hold the next marker
until ``CLIPPED`` is read. It reads ``TILES`` (t), ``LAST_CLIPPED``,
``STATUS`` and ``TILES`` again. When both ``TILES`` reads return t and
``DRAINING`` is 1, the count read is that of tile t-1. When ``DRAINING`` is
0, it reads ``LAST_CLIPPED`` and ``TILES`` once more, and if ``TILES``
still returns t, that count is tile t's (interface, Clipped bytes, Count of
the last tile). A count is missed only if no such sequence completes during
a drain, which lasts at least 512 ``clk`` cycles. Software tells release
1.3 apart by ``ID``; on releases 1.1 and 1.2 a read of 0x018 ends with
``apb_pslverr``.

Spares used and left. The change takes 57 of release 1.2's 614 spare cells
(the plan, Spares taken by release 1.3, lists each with its new function):
14 flops and 4 clock gates of the clock modules ``spare_top_03`` to
``spare_top_06``, 14 inverters of the read modules, 8 inverters and 6
buffers of the north band's modules 06 to 08 and the clock modules 06 to
08 as taps on the count's sum, one buffer of ``spare_north_05`` for the
clock gates' enable, and 3 NOR2, 3 NAND2 and 4 inverters near the register
file for the word 6 select, the error decode and ``ID`` bit 0. The hold
modules and the read modules' AOI22 stay unused. The 557 spares left keep
their tie nets and dont_touch marks. Measured on release 1.3's database
(``make eco-held-check``), the NAND2, AOI22, OAI22 and XNOR2 left still lie
within the plan's 32 um of every row point, but the north band's top rows
are now farther from the nearest flop (40.9 um), NOR2 (42.0 um), inverter
(51.4 um) and buffer (57.2 um), and the nearest clock gate is 142.1 um from
the channel bottoms (plan 130 um). A later change near those points must
route further than the plan allowed for.

Scan. The 14 copy flops join chain 3 by metal, each just before the
``core_rdata_q`` bit that it feeds, with an inverter between, so the chain
grows from 1,105 to 1,119 flops and still inverts between ``scan_in[3]``
and ``scan_out[3]``. Test patterns for release 1.2 do not apply. The
``core_rdata_q[13:0]`` scan enables are now ``scan_en`` or a core read of
word 6; in ``shift`` they follow ``scan_en`` as before.

Masks. The change keeps every base layer. The route of the touched nets
alone failed in three attempts (runs H2 to H4), so release 1.3 routes every
signal wire of the block again, with ``u_select.list_clk`` at double
spacing to keep its clock slew within 60 ps, and the sign-off's frozen check finds the
wires and vias of M1 to M7 and V1 to V6 changed and V7, M8, V8 and M9 kept:
the change replaces 13 metal and via masks.

The LEF is byte for byte release 1.2's. The Liberty views keep every arc,
including ``apb_prdata[0]``'s single ``apb_pclk`` arc, but the whole-block
route moved their values, so a top closed on release 1.2's views should be
timed again on release 1.3's.

Gableroof-LSE integration notes
===============================

Gableroof-LSE (top module ``lse``) takes six-beat pixel records from the depth
head, keeps the eight most likely depth bins of each pixel and adds their
softmax-weighted features into a 16 x 16 bird's-eye-view tile, which it sends
to the BEV encoder as INT8 when the NPU sequencer closes the tile. It is
delivered as one flat ASAP7 macro with eight ``fakeram_256x128`` SRAMs, timed
at 888 ps (1.125 GHz) at SS, and the vision NPU holds four instances, one per
camera pair.

The behaviour at the ports and registers is specified in the Gableroof-LSE
interface and the design in the Gableroof-LSE specification. These notes give
what the chip around the block must provide.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/lse/views/``, from the
routed database and the committed mode constraints.

=======  =====================================  ==========================
View     Detail                                 Use at the top
=======  =====================================  ==========================
GDS                                             merge, DRC and LVS
LEF                                             floorplan and routing
Liberty  SS (0.63 V, 100 C), FF (0.77 V, 0 C)   setup at SS, hold at FF
netlist  scan chains stitched                   gate-level simulation, LVS
SPEF     the kit's one set of extraction rules  timing with parasitics
SDC      ``func`` and ``shift``                 flat timing of the top
=======  =====================================  ==========================

The SRAM comes with a typical view only, which the block's timing derates by
10% at both corners. Figures of paths through the SRAMs in the Liberty views
are therefore estimates. The mode constraints place port delays at the mean
clock arrival through a helper of the sign-off tool, which before a clock tree
gives a plain ``-clock`` delay.

Outline and pins
----------------

The core is a rectangle twice as wide as it is tall, 274 x 137 um, and the die
adds 2.16 um above and below and 4.32 um at each side, about 282.4 x 141.2 um.
The outline is fixed at RTL freeze from the routed area and may change until
then. The eight SRAMs stand in a row along the south edge, and the east edge
carries pins only above that row. Exact pin positions are in the LEF.

=====  ===========================================  ====  ========
Edge   Ports                                        Pins  Layers
=====  ===========================================  ====  ========
west   ``pix_*``, in bit order over the full         259  M4, M6
       height
east   ``bev_*``, in bit order above the macro row   131  M4, M6
north  ``clk`` and ``rst_n`` near the middle, then   106  M5, M7
       ``apb_*`` (with ``apb_pclk`` and
       ``apb_presetn``), ``scan_*`` and ``tile_*``
=====  ===========================================  ====  ========

Signals inside the outline use M1 to M7, and M8 and M9 carry the block's power
grid. The supply pins are the M9 straps, ``VDD`` and ``VSS``, 1.6 um wide and
alternating every 5.4 um, where the chip's grid joins the block.

Supply and power
----------------

The block has one supply, ``VDD`` and ``VSS``, shared by the logic and the
SRAMs, with no power gating. The specification's limit on static drop is 3% of
the supply on each rail, about 19 mV at 0.63 V, counted from the M9 pins. The
drop analysis takes 3 mW for each active SRAM, 24 mW and about 38 mA for the
eight, and the logic's power from the activity of the workload bench run
(``+test=workload``). That run has not been taken through power analysis on
the layout yet, and the block has no measured power figure.

In a hierarchy the drops of the levels add, and the chip's drop limit must be
shared out between them. The 3% is the block's own share, and the NPU and SoC
grids have to hold the drop up to the block's M9 pins within what the chip's
limit leaves.

Clocks
------

============  ============  ========  =========
Port          SDC clock     ``func``  ``shift``
============  ============  ========  =========
``clk``       ``core_clk``  888 ps    10 ns
``apb_pclk``  ``apb_clk``   10 ns     10 ns
============  ============  ========  =========

The two clocks are asynchronous in both modes. Every crossing is synchronized
inside the block, and the top needs no phase relation or balancing between
them.

The block has its own tree from ``clk`` to its registers and SRAM clock pins,
and a small local tree for ``apb_clk``. The top treats each clock pin as
one sink with the insertion delay given in the Liberty views. We assume the
following of the clock at the pin:

* It is driven no more weakly than by a ``BUFx4_ASAP7_75t_L``, because the
  block's tree is held to 60 ps of slew at SS from such a driver.
* Its jitter fits in the 27 ps setup and 8 ps hold uncertainty that the block
  is timed with.
* The neighbours' clocks are balanced to the mean arrival at the block's port
  registers, which is the pin arrival plus the insertion delay. The block
  keeps its port registers within 30 ps of that mean at every corner.

In ``shift`` the tester drives both clocks at 100 MHz. Chain 8 is clocked by
``apb_clk``, so ``apb_pclk`` must reach the block in test as well.

Port budgets
------------

A budget is the part of the period that lies outside the block. It counts
from the mean clock arrival at the block's port registers, not from the clock
pin. The neighbour's clock to output, the wire between the blocks and the skew
of the neighbour's clock against that mean must all fit in it. Hold is checked
with an outside delay of 0 ps, which no path outside may undercut at FF.

=================  ===================================  ============  ==================  ======
Interface          Ports                                Clock         Outside, ``func``   Load
=================  ===================================  ============  ==================  ======
west pixel stream  ``pix_tdata``, ``pix_tvalid``,       ``core_clk``  355 ps in and out   2 fF
                   ``pix_tlast``, ``pix_tready``
east BEV stream    ``bev_tdata``, ``bev_tvalid``,       ``core_clk``  445 ps in and out   8 fF
                   ``bev_tlast``, ``bev_tready``
tile control       ``tile_end_valid``,                  ``core_clk``  445 ps in and out   8 fF
                   ``tile_end_ready``
APB                ``apb_*``                            ``apb_clk``   4.0 ns in and out   8 fF
scan               ``scan_en``, ``scan_in``,            both          inputs held at 0,   8 fF
                   ``scan_out``                                       outputs false path
=================  ===================================  ============  ==================  ======

In ``shift`` every port has 4.0 ns in and out on its own clock, and
``scan_en`` is timed against both clocks, each budget at that clock's
registers only, since the two clocks are asynchronous. Every input is timed with a
``BUFx4_ASAP7_75t_L`` (LVT) driver. The top must drive each pin at least as
strongly and load no output with more than the figure above. The
reset pins are not timed against a clock.

Resets
------

``rst_n`` and ``apb_presetn`` are active low and may be asserted and released
at any time. Each is synchronized inside the block on its own clock, and the
top needs no reset synchronizer for them.

===============  ===========================================  =========================
Reset            Minimum low time                             Takes effect at
===============  ===========================================  =========================
``rst_n``        64 ``clk`` and 6 ``apb_pclk`` cycles, both   edge E+3 of ``clk``
                 clocks running
``apb_presetn``  4 ``apb_pclk`` cycles                        edge E+2 of ``apb_pclk``
===============  ===========================================  =========================

E is the first edge at which the pin is sampled low. After ``rst_n`` is
released the block clears its memories, and ``pix_tready`` and
``tile_end_ready`` rise 256 to 264 ``clk`` edges later. A reset of one domain
alone leaves the other running, and the reset controller may reset either on
its own. While the core is in reset an APB access to a core register ends with
``apb_pslverr``. The exact windows around both resets are given in the
Gableroof-LSE interface, section Resets.

Neighbours
----------

Depth head
~~~~~~~~~~

The depth head must keep to AXI4-Stream rules on ``pix_*``, holding
``pix_tvalid`` and the data unchanged from the cycle it raises them until the
transfer. A record is six beats with ``pix_tlast`` on the sixth, in the format
of the Gableroof-LSE interface, section Pixel records. A record framed in any
other way is discarded whole and sets ``STATUS.FRAME_ERROR``.

At full rate the stream is busy 6 cycles in 16, and ``pix_tready`` falls
whenever the front end is full. It also stays low while a tile-end marker
waits, from the cycle after ``tile_end_valid`` is first seen high until the
marker is accepted, which can last for a whole drain and any east
back-pressure on top of it.

A record belongs to the tile that is open when its last beat is accepted. The
depth head and the NPU sequencer must therefore agree that the marker is
presented no earlier than the cycle in which the tile's last beat is
accepted. A marker presented while a record is part way in puts that record in
the next tile.

NPU sequencer
~~~~~~~~~~~~~

The sequencer presents a marker on ``tile_end_valid`` and must hold it high
until ``tile_end_ready`` accepts it. Only one tile drains at a time.
``tile_end_ready`` stays low from the acceptance until the last beat of that
tile has been taken on the east stream, and a second marker waits.

With no record in flight and ``bev_tready`` high, ``bev_tvalid`` rises in
cycle 9 at the latest, counting the cycle that ends with the acceptance edge
as cycle 0. The BEV encoder's sequencer times its weight fetch against this
limit. The design as built raises it in cycle 8 (bench run test=workload).
When records of the closed tile are still in the pipeline the drain waits for
them, and the first beat comes later. Each drain takes at least 512 cycles,
two for each of the 256 cells, in addition to the 16 cycles per record within
a tile.

BEV encoder
~~~~~~~~~~~

The encoder may hold ``bev_tready`` low at any time and for any number of
cycles. The block then waits, and ``bev_tvalid`` and the data stay unchanged
until the beat is taken. A tile is 512 beats, two for each cell in cell order,
with ``bev_tlast`` on the last.

A core reset of the block discards the tile being drained, and the east
stream then ends without ``bev_tlast``. The encoder must drop an open tile
when the block's ``rst_n`` is asserted. It needs to see that reset, or to be
told of it by the reset controller.

Software
~~~~~~~~

The drain copies ``SHIFT`` when its marker is accepted. Software must write
``SHIFT`` before the marker of the tile it applies to is raised, and a write
that lands later applies to the next tile. A write has taken effect in the
core by the time ``apb_pready`` rises, and software can let the sequencer
raise the marker once the write has completed.

==================  ==========================================================
``STATUS`` bit      Use
==================  ==========================================================
0 ``OVERFLOW``      A tile held more than 32,768 kept records and its sums are
                    not specified. Software should discard that tile and clear
                    the bit by writing 1.
1 ``FRAME_ERROR``   A record was discarded for its framing. Cleared by
                    writing 1.
2 ``DRAINING``      A tile is draining.
3 ``READY``         The memories have been cleared after a core reset.
==================  ==========================================================

The sequencer must keep every tile within 32,768 kept records. ``PIXELS``
counts the kept records of the open tile and can be used to check this.

Test
----

Scan replaces every flop, in nine chains. Chains 0 to 7 are on ``core_clk``
with about 1,300 flops each, and chain 8 is on ``apb_clk`` with about 50
flops. Both lengths are estimates of the specification until the chains are
stitched in the routed netlist. No chain crosses clocks. One load of the
longest chain takes about 13 us at 100 MHz.

``scan_en`` enables shift in all nine chains and is also the test enable of
every clock gate, which keeps all registers clocked during shift. In ``func`` the
top must hold ``scan_en`` at 0, and the constraints also hold ``scan_in`` at 0.
The Gableroof-LSE interface gives ``scan_out`` as low in functional mode,
which holds for the RTL, where it is tied low. In the hand-off netlist each
``scan_out`` is driven by the last flop of its chain and follows it in
functional mode. It carries a false path in ``func`` and must be used for test
only.

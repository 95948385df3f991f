Gableroof-LSE specification
===========================

Gableroof-LSE (top module ``lse``) lifts camera pixel features into a 16 x 16
bird's-eye-view (BEV) tile. For each pixel record it keeps the eight most
likely of 128 depth bins, turns their logits into softmax weights, finds the
tile cell that each kept bin falls into and adds weight times feature into
that cell's 32 channel accumulators. A tile-end marker drains the tile to the
east as INT8. The block is one flat ASAP7 macro of about 63,000 placed cells
and eight ``fakeram_256x128`` SRAMs, and it closes at 888 ps (1.125 GHz) at
SS, 0.63 V, 100 C.

What can be seen at the ports and registers, including the record and beat
formats, the register map and the behaviour around resets, is given in the
Gableroof-LSE interface and is not repeated here. This document says how the
block does it. Figures marked *(estimate)* come from the sizing in this
document and have not been measured yet. SRAM figures rest on the kit's
typical-only model and stay estimates after measurement.

Targets
-------

==================  ==========================================================
Target              Value
==================  ==========================================================
Core clock          ``clk`` (SDC ``core_clk``), 888 ps at SS, 0.63 V, 100 C
                    with 5% OCV, hold also met at FF
Clock uncertainty   27 ps setup, 8 ps hold
APB clock           ``apb_pclk`` (SDC ``apb_clk``), 10 ns, asynchronous to
                    ``clk``
Modes               ``func``, and ``shift`` with both clocks at 10 ns
Throughput          one record every 16 cycles within a tile
Drain latency       first east beat presented in cycle 9 at the latest
Outline             rectangle twice as wide as tall, 54% utilization: die
                    284.04 x 142.02 um, fixed at RTL freeze
Metal               signals on M1 to M7, power straps on M5 to M9 with the
                    supply pins on M9
Static IR drop      3% per rail, with 3 mW for each active SRAM
Threshold voltage   SLVT at most 32% of cells, LVT unrestricted
==================  ==========================================================

Pipeline
--------

A record flows west to east through four stages, each holding one record,
and the accumulate stage sets the rate. The units are:

======================  ====================================  ==================
Module                  Function                              Cycles per record
======================  ====================================  ==================
``lse_ingress``         registers the west stream at the      6, one beat a
                        pins, counts beats, assigns the tile  cycle
                        tag, holds features and ray
``lse_select``          top 8 of 128 logits by the 15-bit     6, one merge for
                        key, the top 8 of each beat sorted    each of beats 0 to
                        in a pipeline and then rank-merged    3
                        into the running list in one cycle
``lse_softmax_exp``     subtracts the maximum, eight table    15 (4 lookup, 1
                        lookups from two copies of            sum, 9 reciprocal,
                        ``lse_exp_rom``, their sum, a         1 hand-over)
                        radix-4 reciprocal of 9 steps
``lse_softmax_norm``    eight weights ``E x R``, one a cycle  11
                        through a two-stage multiplier,
                        rounded half to even and limited to
                        255
``lse_geometry``        beside the second softmax stage, one  9
                        bin a cycle, cell or drop
``lse_accum_ctrl``      slot sequencer, SRAM port, hit        16, eight slots of
                        flags, record counts per tile tag,    two cycles
                        broadcast of cell, weight and
                        features
``lse_lane`` x 16       multiply, operand select, add,        16
                        forwarding and SRAM data registers,
                        the drain's shift, round and
                        saturate
``lse_sram`` x 8        wrapper of ``fakeram_256x128``
                        (instance ``u_ram``)
``lse_drain``           reads and clears each cell, gathers   512 per tile
                        two beats per cell, east egress
``lse_apb``             APB3 slave, core-domain registers,
                        four-phase crossing
wrappers                ``lse_sync`` (synchronizer),
                        ``lse_reset_sync`` (reset
                        synchronizer), ``lse_clock_gate``
                        (ICG with test enable)
======================  ====================================  ==================

The front end hands one bundle per kept record to the accumulate control, with
eight slots in descending key order. A slot whose bin falls outside the tile
is empty. A record whose bins are all dropped still gives a bundle of eight
empty slots, so that its tile count is closed in the same way as any other.

The reciprocal ``floor(2**32 / S)`` sets the length of the first softmax
stage. S lies between 32,768 (one bin, all others at least 178 below the
maximum) and 262,144, so the quotient needs 18 bits. Two bits a cycle give 9
steps. A bit-serial divider would need 18 cycles, and the stage would then
exceed 16. With the front-end stages at or below 16 cycles, the accumulate's
eight slots of two cycles give one record every 16 cycles. The west stream is
then busy 6 cycles in 16, and ``pix_tready`` falls whenever the front end is
full.

Accumulate
----------

Cell k (k = 16y + x) is word k in all eight macros. Lane l serves macro l/2
and channels l and l+16. Lane 2m owns word bits 63:0 of macro m and lane 2m+1
bits 127:64, and in each 64-bit lane register bits 31:0 carry channel l and
bits 63:32 channel l+16. Macro m therefore holds channels 2m, 2m+16, 2m+1 and
2m+17.

A slot takes two cycles whether it carries an update or not. The macro reads
in even cycles and writes in odd ones. For slot s, counting cycles from its
read request, the schedule is:

======  ====================  ==================================================
Cycle   SRAM port             Lane registers loaded at the end of the cycle
======  ====================  ==================================================
2s      read cell c(s)
2s+1    write of slot s-2     ``read_data_q`` takes the word
2s+2    read of slot s+1      phase 0: channel l sum into ``fwd_near_q``,
                              both forwarding registers rotate
2s+3    write of slot s-1     phase 1: channel l+16 sum into ``fwd_near_q``,
                              both forwarding registers rotate
2s+4    read of slot s+2      ``write_data_q`` takes ``fwd_near_q``
2s+5    write cell c(s)
======  ====================  ==================================================

Slots s+1 and s+2 read before slot s writes, and slot s+3 reads after it, so
the in-flight window is two slots, counted in time.

The lane has no separate sum register, and the adder writes ``fwd_near_q``
directly. Both forwarding registers rotate by one channel a cycle. The sum
enters bits 63:32 of ``fwd_near_q``, the upper halves of both registers move
down to bits 31:0, and the old bits 31:0 of ``fwd_near_q`` move to the upper
half of ``fwd_far_q``. The channel being added therefore always sits in bits
31:0, and between slots both registers hold channel l in bits 31:0 and channel
l+16 in bits 63:32.

Each sum is operand plus the registered product of weight and feature. The
product register sits in the north band above the lane's channel and takes
channel l in phase 0 and channel l+16 in phase 1. The lane selects the
feature byte of the next cycle a cycle early into its own flop
(``factor_q``), so the multiplier starts from a flop, and synthesis maps
every multiplier as a Booth tree. With the select in front of a ripple
product the placed lanes missed setup by over 100 ps (runs P4 and P5), and
run P6 has the change. The operand is chosen by two hit flags that the
control computes for each slot a few cycles ahead and sends, registered,
with the slot:

* ``hit_near`` is high when slot s-1 carries an update to c(s), and the
  operand is then ``fwd_near_q``.
* ``hit_far`` is high when slot s-2 carries an update to c(s) and
  ``hit_near`` is low, and the operand is then ``fwd_far_q``.
* With neither flag the operand is ``read_data_q``, bits 31:0 in phase 0 and
  bits 63:32 in phase 1.

The nearest sum wins because it already contains the older one. Each lane
registers the flags into its own one-hot operand selects, one for each of the
four sources, and keeps its own copy of the drain's shift. Synthesis keeps
these copies apart in every lane, so no decode or broadcast fanout sits in
the accumulate loop or the drain's round stage. The operand select and the
32-bit add form the one-cycle accumulate loop. The control keeps the cell and
a valid bit for each of the last two slots. The valid bits are cleared at
reset and when a drain starts.

The forwarding registers shift in each slot period that can matter, so that
``fwd_near_q`` always holds slot s-1 and ``fwd_far_q`` slot s-2 in time. Their
clock gate is enabled in both cycles of slot s whenever slot s or either of the
two slots before it carries an update. When all three slots are empty the
registers may hold, because the next slot can only hit slots s and s-1, which
are empty. A gate enabled by the slot's valid alone is wrong. For example, with
slot 9 on cell 7, slot 10 on cell 5, slot 11 empty and slot 12 on cell 5, the
registers would not shift in slot 11, and slot 12's far hit would add into cell
7's sum.

``read_data_q`` loads only in the cycle after a real read, because the kit's
SRAM model returns X after a cycle with chip enable low. ``write_data_q`` has
a synchronous clear, used during reset and held through a drain, so that the
clearing writes need no extra gating on the 1,024 data pins.

With ``LANES`` = 8 a slot takes four cycles with four phases, lane m owns
macro m and channels m, m+8, m+16 and m+24, and only slot s-1 is in flight.
A record then takes 32 cycles, which is outside the specification's
throughput, so 8 lanes are kept only as a parameter value.

Overflow bound
~~~~~~~~~~~~~~

The Gableroof-LSE interface bounds a tile at 32,768 kept records. The eight
weights of a record sum to at most 256 before rounding, and each rounding adds
at most one half, so they sum to at most 260. With features down to -128, one
record moves one accumulator by at most 260 x 128 = 33,280, and a tile by at
most 33,280 x 32,768 = 1,090,519,040, about half of 2**31. The positive side
is smaller (260 x 127). The 32-bit accumulators therefore need no guard bits.
``STATUS.OVERFLOW`` is set only when the 32,769th record of a tile is kept.

Memories and the clearing sweep
-------------------------------

The eight macros hold 8 x 256 x 128 = 262,144 bits, which is 256 cells of 32
channels of 32 bits. Each macro is 16.72 x 84.00 um with all pins on one long
edge on M4: ``rd_out`` at y 0 to 36.6 um, ``wd_in`` at y 39.2 to 75.8 um and
address, enables and clock at y 78.4 to 83.6 um. Read data appears 218 ps
after the clock, and setup and hold are 50 ps. The model is typical only, so
we derate it by 10%.

After the core reset is released the control writes zero to all 256 words of
every macro, one word a cycle, before ``pix_tready`` and ``tile_end_ready``
rise. Gate-level simulation starts the memories at random, and a reset in
mid-tile must not carry part sums into the next tile. With R the first edge at
which ``rst_n`` is sampled high, the core leaves reset at edge R+3. The SRAM
controls reset to a write of word 0, so the sweep writes word k at edge R+3+k.
The last word is written at edge R+258, where ``STATUS.READY`` also rises, and
both ready outputs are high from edge R+259 at the latest. Time to ready is
therefore 259 cycles (230 ns at 888 ps). The interface allows R+256 to R+264,
which leaves room for one repeater register on the SRAM control lines.

Tiles and drain
---------------

Tile tag
~~~~~~~~

Each kept record carries a one-bit tile tag. ``lse_ingress`` owns the tag of
the open tile and flips it at the edge that accepts a marker. A record whose
last beat is accepted at that same edge takes the old tag and belongs to the
closed tile. One bit is enough because at most two tiles are alive at once. A
second marker waits until the first tile's last beat has left, and records of
the new tile wait at the accumulate input until the memories are cleared.

``lse_accum_ctrl`` keeps a count of records in flight for each tag. A count
rises when a record is kept and falls when the write cycle (2s+5) of the
record's last slot has passed. At most six records are in flight (one in each
front-end stage, one waiting as a bundle and two overlapping in the
accumulate), so the counts cannot wrap. The drain registers the accepted marker
and starts at the first later edge at which the closed tile's count is zero,
counting a record kept at that edge. With no record in flight this is the edge
after the accepting edge. The accumulate holds any bundle whose tag differs
from the tile in memory until the drain has written its last zero.

The interface's bounds on a record in flight follow from this. In a
back-to-back burst the first softmax stage and the accumulate each take a
record every 16 cycles, and a record's beats are accepted in the five cycles
after the record ahead leaves selection. With the last beat of the burst at
edge L, the last record leaves selection at L+11 and the first softmax stage
at L+27, its bundle starts at L+41, and its last slot's write cycle ends at
L+61, so the drain starts at L+62 at the earliest. A marker accepted at L+61
or later gives the first beat in cycle 8, and one at L+60 in cycle 9: hence 60
cycles. A record whose last beat is accepted after the marker takes the new
tag and waits for that drain, even if its first beats came before the marker.
A drain holds at most four such records in the front end (selection, the
two softmax stages and a waiting bundle). With Z the edge of the drain's last
zero write, their bundles start at Z+2, Z+18, Z+34 and Z+50, the last one's
write cycle ends at Z+70, and the drain's last beat is taken at Z+7 at the
earliest, so a marker accepted 62 cycles after that beat starts the next
drain at Z+71 or later and gives the first beat in cycle 9 at the latest. A
record whose last beat comes later than Z+9 is bounded by the 60 cycles
instead.

Marker hold
~~~~~~~~~~~

From the cycle after ``tile_end_valid`` is first seen high while
``tile_end_ready`` is low, ``pix_tready`` is low until the marker is accepted.
The marker closes the tile when it is presented, not when it is accepted. We
need this because ``tile_end_ready`` stays low while the previous tile drains,
and that drain waits on ``bev_tready``. Without the hold, the source's next
records would be accepted while the marker waits, and as many of them as the
BEV encoder's stall allowed would join the old tile. East back-pressure must
not move a tile boundary. The ``pix_tready`` register is fed from
``tile_end_valid``, so the tile control pins sit on the north edge above the
west band.

At the accepting edge ``lse_drain`` copies ``SHIFT`` and uses the copy for the
whole drain. A write that lands at the same edge applies to the next marker.
Without the copy a write during a drain would scale the rest of the tile
differently.

Drain pipeline
~~~~~~~~~~~~~~

The drain owns the SRAM port while it runs, and the slots pause until it has
written its last zero. It reads cell k in one cycle and writes zero to it in
the next, so 256 cells take 512 cycles and one read gives both beats of a
cell. Each lane turns its half of the word into one byte a cycle, channel l
first and channel l+16 in the next cycle, through a shift-and-round register
and a saturate register in the slice. The two cycles of a cell thus give beat
0 and then beat 1. Each entry of the egress buffer takes one beat straight
from the sixteen lane bytes, and the egress register at the east end of the
north band drives ``bev_*``. With no record in flight, counting the accepting
edge as the end of cycle 0:

=====  ===============================================  =====================
Cycle  Event                                            Place
=====  ===============================================  =====================
0      marker accepted, tag flipped, ``SHIFT`` copied,  north band
       marker registered in the drain
1      drain started, port steered to cell 0, SRAM      north band
       control registers loaded
2      read request for cell 0, sampled at the end      macro pins
3      ``read_data_q`` loaded                           read block
4      shift-and-round register loaded (channel l)      write block
5      saturate register loaded (channel l)             write block
6      egress buffer entry loaded (beat 0)              east end, north band
7      egress register loaded                           east end, north band
8      ``bev_tvalid`` high, beat 0 can be taken         east pins
=====  ===============================================  =====================

The first beat comes in cycle 8 against the limit of 9 (bench run
test=workload, ``drain_latency_cycles`` 8). The drain registers the marker
before it steers the SRAM port because ``tile_end_valid`` arrives 445 ps into
the cycle, and the port select and the SRAM control registers are kept off that
path. The one spare cycle is kept for a register on the SRAM control broadcast
or on the path to the egress buffer, should layout need one.

The drain pipeline cannot stall, so the drain issues a read only while the
egress buffer and the egress register have room for both beats of every cell in
flight. It counts the beats issued and not yet taken, and it issues a read only
while that count is at most seven. A cell whose read is issued in cycle c
presents its beats in cycles c+7 and c+8 at the earliest, and a beat taken at
the end of a cycle frees its place for the next read. Reads go out every two
cycles, so four cells (eight beats) are issued before the first beat is taken,
and the fifth read raises the count to nine. The buffer holds eight beats
(1,024 flops) and the egress register a ninth. ``bev_tready`` low then loses
nothing, and with ``bev_tready`` high the 512 beats leave in consecutive
cycles.

Clipping counter
~~~~~~~~~~~~~~~~

From release 1.1 the drain counts the bytes at full scale in the beats taken
on the east stream (register ``CLIPPED``). Sixteen comparators on the egress
register find the bytes equal to 0x7F or 0x80, and a population count gives
0 to 16. At an edge where a beat is taken, that count is loaded into the
5-bit register ``taken_full_scale_q`` (0 at any other edge), and at the next
edge a 14-bit adder adds it to the count register ``clipped_q``. A read
returns the sum of the two, which holds every beat taken before the read is
sampled, as a single register loaded at the taken edge would. Both
registers load 0 at a marker's acceptance or in core reset. The split keeps
each path short: in runs E5 and E6 the compares, the count and the adder in
one cycle were 24 gates from the egress register to a single count
register, and missed setup at SS by 25.6 ps after routing and the threshold
swap. ``bev_tready`` only selects between the beat's count and 0 at the
input of the five flops, one AND and one multiplexer deep, and
``tile_end_valid`` clears the 19 flops through one AND more. The egress
register's load enable already takes ``bev_tready`` through the same depth
to about 150 flops, so the 394 ps left to ``bev_tready`` and
``tile_end_valid`` inside the block are not cut further. The registers have
no clock gate and are placed at the egress register. The sum feeds the
register file's read multiplexer as a fifth core register at word 5, and
``ID`` reads version 2.

A tile sends 512 beats of 16 bytes, so at most 8,192 bytes count, and 14
bits hold that. The last beat is counted at the edge at which it is taken, the
same edge at which ``DRAINING`` falls, so a read sampled after that edge and
no later than the next marker's acceptance sees the whole tile. When the
next marker is already waiting, it is accepted one edge later and clears the
count, and the interface tells software how to tell the cases apart.

``tile_end_ready`` falls at the marker's acceptance and rises in the cycle
after the tile's last beat is taken. The valid bits of the in-flight window
are cleared when the drain starts. After the last zero write the accumulate
resumes with the next tile's records.

Framing
~~~~~~~

The ingress beat count restarts after every beat with ``pix_tlast`` and after
reset. A record is kept only when ``pix_tlast`` comes on its sixth beat. A
shorter or longer record produces no bundle and pulses ``frame_error``.
Counting six beats without looking at ``pix_tlast`` would misframe every later
record after a core reset in mid-record. With the restart, a source that
resumes at beat 3 after a reset sends one short record, which is dropped, and
the next record is taken normally.

Register file and clock crossing
--------------------------------

``ID`` is answered in the APB domain with no wait state. ``SHIFT``, ``STATUS``,
``PIXELS``, ``TILES`` and, from release 1.1, ``CLIPPED`` live in the core
domain, next to the logic that sets them. The APB side decides each transfer at the end of its setup phase and
registers ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. An access to a
core register crosses as a four-phase handshake:

#. The APB side loads address, direction and write data into held registers
   and raises ``request_q``.
#. The core sees the request through three flops, performs the access at the
   next edge (a write takes effect there), loads ``core_rdata_q`` and raises
   ``core_ack_q``.
#. The APB side sees the acknowledge through two flops, ends the access with
   ``apb_pready`` and drops the request.
#. The core drops the acknowledge, and the APB side starts no new request
   until it sees it low.

An access then takes five ``apb_pclk`` cycles including the setup phase, or
six when a synchronizer resolves late. Core-side synchronizers have three
flops because 888 ps leaves little resolution time in two. The held fields
and ``core_rdata_q`` change only while the other side is not sampling them.
The core samples them at least two core cycles after they settle, so a
888 ps maximum delay on these paths is enough.

====================================  ============  ============================
Crossing                              Direction     Handling
====================================  ============  ============================
``request_q``                         APB to core   ``lse_sync``, 3 flops, reset
                                                    to 0
held address, direction, write data   APB to core   no reset, 888 ps maximum
                                                    delay
``core_ack_q``                        core to APB   ``lse_sync``, 2 flops, reset
                                                    to 1 (busy)
``core_up_q``                         core to APB   ``lse_sync``, 2 flops, then
                                                    ``core_up_apb_q``, reset to
                                                    "in reset"
``core_rdata_q``                      core to APB   no reset, 888 ps maximum
                                                    delay
``rst_n``, ``apb_presetn``            pin to        ``lse_reset_sync``, 3 and 2
                                      domain        flops, 888 ps maximum delay
====================================  ============  ============================

The acknowledge synchronizer resets to busy so that a new request after an
APB reset waits until the core has dropped an old acknowledge. The extra
``core_up_apb_q`` flop makes the APB side see the core up no earlier than
edge R+4 after an APB reset, which the first-access window of the interface
needs. While ``core_up_apb_q`` shows the core in reset, a new core access ends
in its first access cycle with ``apb_pslverr``, and an access waiting for the
core is ended the same way.

Resets
------

Each reset pin is sampled by a synchronizer chain on its clock and then used
synchronously, because ASAP7 scan flops have no asynchronous reset. Let E be
the first edge at which the pin is sampled low and R the first at which it is
sampled high.

===============  ====================  ====================  =====================
Reset            Takes effect at edge  Released at edge      Minimum low time
===============  ====================  ====================  =====================
``rst_n``        E+3 of ``clk``        R+3 of ``clk``        64 ``clk`` and 6
                                                             ``apb_pclk`` cycles
``apb_presetn``  E+2 of ``apb_pclk``   R+2 of ``apb_pclk``   4 ``apb_pclk`` and 8
                                                             ``clk`` cycles
===============  ====================  ====================  =====================

What the ports show from these edges on is given in the Gableroof-LSE
interface, section Resets. Registers with a reset behind a clock gate have the
gate enabled while their reset is asserted, and one edge then clears all
registers of a domain. Datapath registers that are qualified by a valid bit
have no reset.

The minimum lengths are derived as follows.

* ``rst_n``, core side. A pulse of two cycles is sampled cleanly at one edge
  at least, and the chain then applies the reset for as many edges as it was
  sampled low. The core alone needs four edges, so the 64 ``clk`` cycles are
  margin.
* ``rst_n``, handshake. The core's up flag falls at E+3. The APB side shows
  the core in reset 3 or 4 ``apb_pclk`` edges later, ends a waiting access and
  drops its request at the next edge. The core holds its request synchronizer
  at 0 during reset and samples the request again only after release, so it
  must stay in reset for 5 ``apb_pclk`` cycles after the reset takes effect.
  One more cycle covers the alignment of the pin to ``apb_pclk``. This gives
  the 6 ``apb_pclk`` cycles (60 ns), which is the longer term in ``func``
  (64 cycles of 888 ps are 56.8 ns).
* ``apb_presetn``. Two cycles give one clean sample, which clears the APB side
  in one edge, and four double the need. A dropped request needs nothing more
  from the APB side, because the core finishes its half of the handshake
  alone. The busy reset value of the acknowledge synchronizer keeps a new
  request back only once the core has raised its acknowledge, and a request
  that the core sampled before the reset took effect is acknowledged three
  ``clk`` cycles after that sample. An access that may end normally samples
  the acknowledge from R+3 on, so the reset must also last 3 ``clk`` cycles,
  or that access ends on the old acknowledge and read data; 8 leave margin.

The APB windows around each reset follow from these chains and fall inside
those of the interface. After a core reset the APB side shows the core in
reset from the 3rd or 4th ``apb_pclk`` edge after E+3 of ``clk``, until the
3rd or 4th edge after R+3. After an APB reset ``core_up_apb_q`` rises at edge
R+4 at the earliest. A transfer whose setup phase ends at or before R+4
therefore gets ``apb_pslverr``, and from R+5 on it ends normally when the core
is up. A core reset ends a drain without ``bev_tlast``, and the Gableroof-LSE
integration notes tell the BEV encoder to drop the open tile.

Clock gating
------------

Clock gates (``lse_clock_gate``) sit in front of the lane feature, weight,
product, forwarding, SRAM data and drain registers, the egress buffer entries
and the front end's stage registers. Each is enabled by the valid of its data,
except the forwarding registers, whose rule is given under Accumulate. The test
enable of each gate is ``scan_en``, so all registers are clocked during shift.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Planned *(estimate)*
     - Measured
   * - cells after synthesis, flat
     - 56,340
     - 54,337 (run S1), 56,340 (run R7)
   * - flops after synthesis
     - 9,628
     - 9,344 (run S1), 9,628 (run R7)
   * - cells after placement repair
     - 48,000 at first sizing
     - 57,833 (run P6)
   * - placed cells after the ECO stage
     -
     - 63,028 (run R7)
   * - cell and macro area after placement repair
     - 18,450 um2 at first sizing
     - 19,625 um2 (run P6), 19,679 um2 (run R7)
   * - utilization
     - 54%
     - 52% after placement, 53.3% routed (run R7)

The first sizing counted the eight SRAMs (11,236 um2), 10,500 scan flops at
0.365 um2 and 37,500 other cells at 0.09 um2. The plan now carries the count
that synthesis gives at ``LANES`` = 16 (56,340 cells, 9,628 flops), which the
throughput fixes. The placed netlist is about 20% above the first 48,000
cells, and the sixteen lanes hold about half of all
cells (31,648 of 60,344 in the synthesis by unit of run S1). We report the
count rather than cut or pad logic. ``LANES`` stays at 16, since 8 lanes
would take 32 cycles a record against the throughput target of 16.

The first core, 262 x 131 um, was sized from the estimate. Placed and
repaired there, the netlist stood at 56 to 57% before the clock tree (runs P2
and P4), with the tree and its repair still to come. The core is therefore 274
x 137 um (507 rows, 273.78 x 136.89 um) in the same 2:1 shape, and the die is
282.4 x 141.2 um. Run P5 placed at 52% there, and so does run P6. At RTL
freeze the outline was fixed from R5's routed area at 275.40 x 137.70 um
(RTL freeze, below), where run R7 routed at 53.3%.

The final layout is held at 54% with 2 points either way (52 to 56%, ``make
check-targets``), but CI stops after placement, so ``make check-floorplan``
holds the placed design to a band of its own. On the frozen core every
later stage only adds cell area. Between run R8's placed and final databases
the cells, taps and macros grow from 19,679 to 20,229 um2, from 51.89% to
53.34% of the 37,923 um2 core, so the growth is 550 um2 or 1.45 points. The
clock tree stage adds 491 um2 of it (319 um2 of tree and balancing buffers,
147 um2 of hold buffers, 25 um2 of resizing and scan isolation), the repair
after global routing 57 um2 and the ECO 1 um2. We let the growth move by 0.5
points (190 um2) either way, which is more than all the hold buffers of the
tree stage. A placement must then still reach 52% with 0.95 points of
growth and stay under 56% with 1.95 points, which gives 51.05 to 54.05%.
Rounded inwards, the placed band is 51.1 to 54.0% (``PLACE_UTILIZATION_BAND``
in the flow settings), and R8 placed 0.8 points above its floor. The tree of
run R1 added 881 um2 (2.35 points), so a new tree or hold repair needs a new
growth figure here. On R8's placed database the check reads ``ok
utilization: 51.89% of 37923 um2, band 51.1 to 54%``, and with the final
band (52 56) instead it reads ``MISS utilization: 51.89% of 37923 um2, band
52 to 56%`` and exits with status 1.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros stand upright along the south edge, flush with the core, in four
facing pairs. In pair p the west macro 2p is mirrored (MY) so that its pins
face east, and the east macro 2p+1 is unmirrored so that its pins face west.
A 20 um channel between them holds the four slices of lanes 4p to 4p+3. Pairs
stand back to back with a 3 um blocked gap. One pair with its channel is
16.72 + 20 + 16.72 = 53.44 um wide, and four pairs with three gaps take
222.76 um. Counting x from the core's west edge, the macro row therefore runs
from x = 51.02 um to the core's east edge at 273.78 um. Keeping it flush
leaves no row on the east side shorter than the 14 um that a tap cell needs.
The placed database of run P6 has the macros at these positions.

=====  ======================  =================  =========  ===================
Pair   West macro (MY), x      Channel, x         Lanes      East macro (R0), x
=====  ======================  =================  =========  ===================
0      macro 0, 51.02 to       67.74 to 87.74     0 to 3     macro 1, 87.74 to
       67.74                                                 104.46
1      macro 2, 107.46 to      124.18 to 144.18   4 to 7     macro 3, 144.18 to
       124.18                                                160.90
2      macro 4, 163.90 to      180.62 to 200.62   8 to 11    macro 5, 200.62 to
       180.62                                                217.34
3      macro 6, 220.34 to      237.06 to 257.06   12 to 15   macro 7, 257.06 to
       237.06                                                273.78
=====  ======================  =================  =========  ===================

Against the first core every macro and channel moved 11.78 um east with the
east edge. The west band widened from 39 to 51 um, and the north band grew
from 45 to 51 um in height.

==================================  ==========================================
Region                              Contents
==================================  ==========================================
west band, x 0 to 51, full height   ingress at the ``pix_*`` pins, selection,
                                    softmax, geometry
four channels, y 0 to 84            the 16 lane slices
north band, y 86 to 137             lane multipliers and feature registers
                                    above their channels, accumulate control
                                    and the broadcast running east, drain
                                    control, register file and
                                    synchronizers below the APB pins
east end of the north band          egress buffer next to the ``bev_*`` pins
==================================  ==========================================

Data enters at the west and leaves at the east. The broadcast of cell, weight,
hit flags and features runs east along the north band and drops into each
channel from the top, where the SRAM address and clock pins sit. Drained
bytes go back up the channel and east to the egress. Signals may cross the
macros on M5 to M7.

======  ==================================  ====================================
Edge    Pins                                Span
======  ==================================  ====================================
west    ``pix_*``, 259 pins on M4 and M6    full height, about 0.5 um apart
east    ``bev_*``, 131 pins on M4 and M6    y 86 to 137, above the macro row
north   ``tile_*``                          above the west band
north   ``clk``, ``rst_n``                  near the middle
north   ``apb_*``, ``apb_pclk``,            above the register file, east of the
        ``apb_presetn``                     clock
north   ``scan_en``, ``scan_in``,           spread along the edge, chains in
        ``scan_out``                        order from west to east
======  ==================================  ====================================

Slices
~~~~~~

A macro's ``rd_out`` and ``wd_in`` pins lie 39 um apart, so a lane's slice is
its column of the channel in two blocks of rows. The kit's 2 um halo leaves
16 x 84 um of rows in a channel, an 8 um column for each macro. The two lanes
of one macro share that column at different heights, lane 2m facing bits 63:0
and lane 2m+1 bits 127:64. Each block is therefore 8 x 18.3 = 146 um2.

* The read block faces the lane's ``rd_out`` pins and holds, in bit order,
  ``read_data_q`` and ``fwd_near_q``, with the operand select and the adder.
* The write block faces the lane's ``wd_in`` pins and holds, in bit order,
  ``write_data_q`` and ``fwd_far_q``, with the drain's shift-and-round and
  saturate registers (``drain_*_q``) and their logic.

The accumulate loop (``fwd_near_q``, select, add) stays inside the read block.
``fwd_far_q`` is one cycle away from it and only feeds the select, which
tolerates the 40 um or so back to the read block. We budget each block's
density separately, since a channel average hides a full block:

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 10 10 18

   * - Block
     - Flops
     - Logic *(estimate, cells at 0.09 um2)*
     - Area
     - Fill
     - After repair (run P6)
   * - read
     - 128 (read data, near), 46.7 um2
     - select 100, adder 260, control and gates 40, 36.0 um2
     - 82.7 um2
     - 56%
     - 49 to 63%, mean 57%
   * - write
     - 147 (write data, far, 11 round, 8 saturate), 53.6 um2
     - half select 32, shift and round 130, saturate 20, gates 20, 18.2 um2
     - 71.8 um2
     - 49%
     - 59 to 64%, mean 62%

Both blocks were sized to stay below 60% before repair, which leaves room for
the 8 to 24% growth of cell area from the scan netlist to routing. With the
older slot's forwarding registers and the drain in the read block, as first
planned, the read block would be 85 to 92% full, depending on whether a lane
has one drain shifter or two. The channels, counted over their slice rows, are
at 57 to 61% after repair in run P6, against about 46% estimated before repair.
The 2.6 um strip between the blocks and the 8.2 um strip above the write blocks
take the SRAM leaf clock buffers, repeaters and spill logic.

``flow/slices.py`` places the slice registers before global placement. It
finds macros, pins and registers by query (``g_lane[l].u_lane``,
``g_ram[m].u_sram.u_ram``) and reruns unchanged after any ECO. On the routed
database each slice register must lie inside its block.

Clocking
--------

``core_clk`` enters on the north edge near the middle. A buffer at the port
drives the root in the middle of the core, and the tree is built by the tree
script level by level from the registers up, without the tool's builder. The
builder's H-tree left its leaf buffers up to 100 um from the clock gates they
drove, below the macro row, and in run R5 it hung the free registers of a
lane on one buffer whose sinks spread over 190 um, which reached 153 ps of
slew at the far sink against the 60 ps limit.

Each clock gate and each cluster of a unit's free registers heads a group.
Free registers are split into clusters of at most 60 um half-perimeter, each
behind a root buffer of its own, because some units spread them over the
whole core (the accumulate control's operands feed every lane). Below each
head, the registers are halved across the longer side of their box until a
cluster holds at most 16 clock pins within 24 um of half-perimeter, and each
cluster gets a leaf buffer at the centre of its box. Heads with more than 8
leaves get branch levels of at most 8 loads, the first also bounded to 40 um.
The head itself moves to the centre of its loads and is sized by its net: an
x4 gate or a BUFx12f, or an x8 gate or a BUFx16f where the net spans more than
40 um. Above the heads the same clustering is repeated with 40 um and 8 loads,
then with twice the span and 4 loads a level, until one root is left. Every
net is therefore driven from the middle of its loads. The tree's buffers are
SLVT, about 1,300 cells or 2% of the design. Nets that drive only buffers are
routed on M2 to M7 with double spacing at the layer's own width, since a
double-width rule left 100 rectangle-only markers where wide wires met
default vias and pins (run R3).

The leaf limits follow from the 60 ps limit at SS on extracted wire. Run R5's
routed clock nets averaged 33 ohm/um and 0.15 fF/um (see the R5 diagnosis
record). A leaf of 16 clock pins (0.46 fF each) and about 40 um of wire loads
its BUFx8 with about 13 fF, and no sink is more than 12 um from the buffer.
The wire adds at most 12 um x 33 ohm/um x 13 fF, about 5 ps of Elmore delay
or 12 ps of ramp, to the buffer's own 15 to 20 ps of output slew, which
leaves room for routing detours of two to three times the half-perimeter. A
branch net of 8 buffer inputs (0.85 fF each) within 40 um stays near 40 ps on
the same figures, and wider head and trunk nets get the larger drivers. Clock
wires take the kit's signal estimate in every stage (32.3 ohm/um, 0.173
fF/um), which is close to the routed average: this OpenROAD release ignores a
separate clock wire setting.

The tree's depth is set by the cost of the 5% derates on the part of the
tree that launch and capture do not share. A path between groups that part
near the root loses about 10% of the mean insertion delay, so the target is a
mean insertion of at most 350 ps at SS (35 ps of derate), and a spread of
register arrivals of at most 40 ps outside the groups that are delayed on
purpose (useful skew below). Run R5's builder tree had 471 ps of mean
insertion at SS and 2,400 hold buffers. The tree by location reached 374 ps
with 1,721 hold buffers in run R6, where the padding follows the ingress edge
registers, spread over 120 um of the west band.

The SRAM clock pins hang on an early branch, planned at about 60 ps ahead of the lane
registers at SS and about 35 ps at FF, with each macro on its own leaf buffer
in the strip at the top of its channel. The first clock tree (run C1) put them
about 52 to 56 ps ahead at SS and 36 to 40 ps at FF. The offset gives the read
path that time and takes it from the write and control paths, which have
several hundred picoseconds to spare. It also meets the macros' 50 ps hold
without hold buffers. At FF the lane data leaves about 45 ps after the lane
clock, which arrives 36 to 40 ps after the macro clock. That is over 80 ps
against 58 ps of hold and uncertainty, on 1,024 ``wd_in`` and 80 control pins.
Eight 25 fF clock pins on one buffer would reach about 200 ps of slew at SS,
hence one leaf buffer per macro.

Groups are first padded to the latest group's mean arrival
(``flow/clock_balance.tcl``). Then the tree stage sets useful skew: the
forwarding gate of each lane sits 50 ps after the lane's latest launching
group (read, product and select registers), and each group whose inputs fail
setup at SS is delayed by half the gap between its input and output slack, in
whole pad buffers, for up to three rounds. Groups with port registers or
registers at the SRAM pins stay where the port skew and the SRAM lead were
set. The scheduling gives back the derate cost of paths between groups where
the other end has slack (trials B1 to B5).

The ingress, egress and tile control port registers are planned within 30 ps
of the tree's mean arrival, and each one more than 20 ps ahead of it gets pad
buffers of its own. Late ones cannot be moved earlier by padding: in trial B5
the deepest port groups stood 39.6 ps after the mean at SS, inside the
sign-off's bar of 5% of the period (44.4 ps) and outside the plan's 30 ps. The SDC limits clock-path slew to 60 ps, and the
tree is built to meet it at SS, where a buffer's slew is about 1.5 times that
at the typical corner. A project script reads the slew at every pin of the
tree, including gates and buffers, at each corner and mode on the final
layout, and ``make signoff`` fails where one is over. ``apb_clk`` has a small
local tree at the register file for about 50 flops.

Routing and repair after routing
--------------------------------

Global routing uses M2 to M7 for signals and the tree. Repair on its
parasitics fixes slew and capacitance, setup at SS and hold at FF, and each
change is rerouted incrementally; slew is repaired once more after the last
reroute, since run R6 left a 77-load fanout at 410 ps there. Detailed routing
runs up to 40 passes.

The routed database then goes through an ECO stage (``flow/eco_shift.tcl``,
``flow/eco.tcl``), which repairs on extracted parasitics, as the sign-off
reads them. Shift-mode hold is repaired first in a session of its own,
because the port budgets of the two modes cannot follow each other in one
OpenSTA session. The func session repairs slew, setup at SS and hold at FF.
Only new and resized cells are legalized, with the slice registers locked.
Every signal wire is then routed again from the global-route guides, because
with only the changed nets unwired the router crashed while writing its
wires back (run R5E). Extraction runs in a session that never writes the
database (``flow/eco_extract.tcl``), since it re-encodes the wires it reads
and the router then found 2.26 million markers. Fill is restored, and each
corner and mode is timed again in a session that loads that corner alone
(``flow/eco_check.tcl``). ``flow/slices.py`` then checks the slices on the
result, unchanged. On R5's routed database the stage took setup at SS from
-10.2 to -7.2 ps and shift hold from -33.2 to +8.8 ps, and left no pin over
the library's slew; the repair itself reached +4.1 ps and the full reroute
took 11 ps of it. On R7's it reached +6.5 ps and the reroute took 15 ps,
leaving -8.75 ps on 11 endpoints. Run on a database that it has already
routed (``ECO_INPUT`` set), the stage first clears every guide and signal
wire and routes the block globally afresh, because the global router
otherwise takes the detailed wires as routes and setup repair stops with
RSZ-0074 (run R7V record).

A last stage after the ECO therefore changes no wire
(``flow/eco_vt.tcl``, ``flow/eco_vt_shift.tcl``). The kit's LVT, RVT and
SLVT versions of a cell have the same outline, pins and routing
obstructions and differ only in implant layers, so each cell on a path
with less than 5 ps of setup slack at SS takes its SLVT twin. The twin's
footprint is compared in the database before the swap; clock tree cells
and clock gates are left alone, so no clock arrival moves. The margin is
small because nothing is routed afterwards: the session reads the same
slack as the sign-off. A swap that takes worst hold under 4 ps in func
(FF and SS loaded) is undone, and a shift session returns any swapped scan
register that starts or ends a shift hold path under 4 ps. The database
is extracted again and its SPEF must equal the ECO stage's apart from the
masters named. On R7's database (run R7V) 57 cells were swapped, 20 of them
scan registers, whose setup at SS falls from 37 to 21 ps with the SLVT
flavour, and setup went from -8.75 to +7.40 ps with hold unchanged.

ECO for release 1.1
-------------------

Release 1.1 is made on release 1.0's final database as make builds it
(``build/lse/6_final.odb``), with the frozen flow left as it is. The stages
are ``eco/clip/*.tcl`` and ``eco/clip/cone.py`` under ``make eco-clip``, in
``build/lse_clip``:

#. The patched copy is synthesized with ``flow/synth.tcl``, so its registers
   have the same names as in the database.
#. ``cone.py`` finds the registers whose next state differs. Synthesis of
   changed RTL restructures logic far from the change (ABC maps the whole
   block at once), so the two netlists are compared by function: every
   register, port and SRAM output takes the same random values in both, in
   81,920 patterns whose bits are set with probabilities from 1/32 to
   31/32, so that wide decodes such as a word address are reached. A
   register whose D input differs in any pattern has changed. The request
   registers of the APB side change only when the 10-bit word address is 5,
   which the patterns reach too rarely, so they are named in the stage as
   well. Copying an unchanged register's cone is harmless, and the sign-off's
   equivalence check proves the result register by register against the
   patched netlist.
#. The changed registers' cones are copied from the patched netlist into
   the database as new cells, down to registers, ports (behind their port
   buffers) and SRAM outputs. Gates that then drive nothing are swept. A new
   register gets the scan flop that the scan swap would give it and is
   placed at the centre of the registers that its cone reads, and the gates
   settle between their inputs and loads.
#. The new registers hang on a new leaf buffer of their own, driven from
   the leaf net that clocks most of the registers that their cones read, so
   that they capture no earlier than those registers launch and no
   existing leaf buffer carries more load. They join the drain's scan chain
   as one leaf group after a register whose scan output goes straight to
   the next scan input.
#. Fill is taken out in a window around each new cell, and detailed
   placement moves only the new cells, with every start cell locked.
#. Shift and func are repaired as in release 1.0's ECO stage, with every
   start cell kept at its size and place, and the block is routed (Routing
   of the ECO below).
#. The threshold swap, the final stage and the views are release 1.0's own
   scripts, pointed at ``build/lse_clip``.

Routing of the ECO
~~~~~~~~~~~~~~~~~~

Repair runs before routing. The nets that the ECO touches are timed from
their placement with the platform's wire values, and every other net from
the extraction of its wire (``eco/clip/spef_mix.py`` merges the two). Run
E4 timed the new nets without wire and saw -9.7 ps where E5, with their
wires estimated, saw -141 ps. Setup is repaired to 12 ps, the margin that
release 1.0's ECO stage kept for routing. Repair may swap a start cell only
for a master of the same footprint and removes no buffer. The kit's Liberty
gives one footprint to cells of different widths, so a start cell that got
a wider master gets its own back (4 to 8 cells).

The new registers hang one buffer below the leaf net that clocks the most
of the registers that their cones read (the new leaf buffer above); on a
copy of the nearest drain leaf, in run E5, they captured 58 ps before the
egress registers launched. A new register whose cone reads other new
registers starts at their centre, so that the leaf stays short (run E7). In
runs E5 and E6 the count was made in one cycle, 24 gates from an egress
register to ``clipped_q``, which missed setup at SS by 25.6 ps after the
route and the threshold swap (E6); it is now made in two steps (Clipping
counter).

The ECO was meant to route only the nets that it touches and keep every
other wire of release 1.0. Three runs (run record E1 to E3)
stopped in the router's third pass with DRT-1231 on a pin of a net that the
ECO does not touch. A worker of the router takes up an old net whose wire
ends on a pin inside its box and stops when none of the pin's access points
lies in the box. In run E5 (run record E5 to E8) the router went past that
pin once its net was taken up too, kept 422 violations from the ninth pass
to the fortieth, and crashed while writing its wires back, as release
1.0's run R5E had. So the stage gives the touched nets guides of their own,
keeps release 1.0's guides on every other net, and routes the whole block
in detail from them. Every net of two pins or more must have guides before
the detailed route and a wire after it (run E4 left 650 nets open without
a message). The threshold swap then recovers what it can without moving a
wire.

Spare cells
-----------

Release 1.2 adds spare cells to release 1.1's final database, so that a
change after tape-out costs metal masks only. The spares are sized for the
changes that we expect users to ask for, and the first of them is already
known: a held copy of the last tile's ``CLIPPED`` count, which design review
V1 left to a later release. Nothing visible at the ports changes, so ``ID``
stays 0x4C534502.

Expected changes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Cells it needs
     - Where
   * - held copy of ``CLIPPED`` (V1)
     - 14 flops loaded at the end of a drain behind one clock gate, its
       enable from the drain's end (two NAND2 or NOR2), and for the read
       path one AOI22 and one inverter for each of the 14 bits, which OR the
       copy into the read data of the new address, with two gates of
       address decode
     - the flops and the gate near the count (``u_drain.clipped_q``, x 268
       to 274 um, y 99 to 106 um), the read gates near the register file's
       read data (``u_apb.core_rdata_q``, x 133 to 140 um, y 133 to 138 um)
   * - a lane fix
     - a flop and a few gates
     - within reach of every lane slice
   * - a gated register
     - a clock gate and a few flops
     - along the north band, where the tree's branches run

A spare flop is the design's own scan flop, ``SDFHx1_ASAP7_75t_L``, so that
a flop taken into use can join a scan chain by metal (after the flop that
ends a chain's leaf group, as release 1.1 joined its new registers). The
clock gate is ``ICGx1_ASAP7_75t_L``, the wrapper's cell. The gates are RVT
cells of the sizes that synthesis uses, and the buffer is ``BUFx2`` LVT, the
repair stages' buffer.

Modules
~~~~~~~

The spares come in modules of 13 to 15 cells with one tie cell each. The
tie cell (``TIELOx1``) holds every input of its module low: data, clock,
scan enable and clock gate enables. Outputs stay open. Every spare and every
tie net is marked dont_touch, so that no later repair uses or removes them.

.. list-table::
   :header-rows: 1

   * - Type
     - Cells
     - Modules
     - Placed at
   * - logic
     - 2 flops, 2 NAND2, 2 NOR2, 2 inverters, AOI22, OAI22, XNOR2, buffer,
       tie (13)
     - 32
     - 10 points along the north band at y 99.5 um, 6 in the west band at
       x 17.0 and 42.3 um and y 14.4, 43.2 and 72.0 um, and one for each of
       the 16 lane slices, at the slice's column centre halfway between its
       read and write blocks
   * - clock
     - 4 flops, clock gate, 2 NAND2, NOR2, inverter, AOI22, OAI22, XNOR2,
       buffer, tie (14)
     - 10
     - 10 points along the north band at y 126.5 um
   * - hold
     - 7 flops, clock gate, 2 NAND2, NOR2, 2 inverters, tie (14)
     - 2
     - 5 um west and east of the centre of ``u_drain.clipped_q``
   * - read
     - 7 AOI22, 7 inverters, tie (15)
     - 2
     - 5 um west and east of the centre of ``u_apb.core_rdata_q``

The north band's points stand 27.54 um apart in x, at the centres of ten
equal columns of the core. The west band's rows run from x 4.32 um to the
macro row at 54.92 um, so its six points sit at the centres of a 2 by 3
grid over x 4.32 to 54.92 um and y 0 to 86 um. That gives 46 modules and
614 cells: 118 flops, 12 clock gates, 88 NAND2, 76 NOR2, 92 inverters, 56
AOI22, 42 OAI22, 42 XNOR2, 42 buffers and 46 tie cells. Release 1.1 has
68,453 cells without fill, 4,954 of them taps, so the spares are 0.90% of
its cells (0.97% without taps), within the 0.8% to 1.5% that we set for a
tape-out database.
``eco/spare/plan.json`` holds all of this, and the placement script and the
spare cell check both read it.

Reach
~~~~~

Every point of the standard-cell rows must lie within 32 um of a cell of
each kind that every logic module holds, so that a change anywhere can be
wired from a nearby module on M2 to M4. The worst points of the grid are
the channel bottoms, 29 um below the lane modules. A cell can land up to
a few um from its module's point where the sites near it are taken, which
the 32 um leaves room for. With three west modules at x 29.62 um (run SP4)
a cell of the west band's east edge lay 33.5 um from the nearest XNOR2, so
the band got six. The clock gates stand only in the north band, so they
reach 130 um (the channel bottoms are 124 um from the nearest one). The
held copy's cells must lie within 15 um of their registers: at least 14
flops, a clock gate and two NAND2 near the count, and 14 AOI22, 14
inverters and two NAND2 near the register file's read data. The spare cell
check (``make eco-spare-check``) measures all of this on the final
database.

Placement
~~~~~~~~~

No placer runs. ``eco/spare/place.py`` counts fill as free and puts each
cell of a module, widest first, on the free sites nearest to the module's
point, within 14 um in x and 10 um in y, in the row's orientation:

- no new cell goes where a held signal shape on M1 or V1 would touch it,
  with 0.05 um of spacing;
- the scan flop, the clock gate and the XNOR2 have pin or obstruction
  shapes on M2 and V1 of their own, so they go where no held M2 wire
  passes. Where the window has no such room, a held M2 wire over the cell
  costs 6 um of distance, a clock wire rules the site out, and the nets
  whose M2 or V1 shapes then lie over the cell are routed again with the
  tie nets;
- a held M2 wire over any other cell costs 0.5 um of distance, since it
  takes a track from the cell's pins.

Every start cell keeps its place. The fill cells under the new cells are
taken out (3,399 of 527,623 in run R12), ``filler_placement`` fills the
gaps beside them (521 cells), and ``global_connect`` ties the new cells'
supply pins. dont_touch is
set last, because a dont_touch net or cell takes no new connection.

Routing
~~~~~~~

The tie nets were to be routed with every other wire held, as a metal-only
change will route. Three attempts failed on the router's checker (runs SP1
to SP3 in run record SP1 to SP4), so the route stage
(``eco/spare/route_block.tcl``) routes the whole block again as release
1.1's does: the tie nets and the held nets over new cells with M2 shapes get
guides of their own, every other net keeps release 1.1's guides, and every
signal wire is routed again in detail. The frozen netlist keeps every start
cell's master, so release 1.2 takes no threshold swap.

Taking a spare
~~~~~~~~~~~~~~

A metal-only change disconnects the inputs of the cells that it uses from
their tie net and connects them to the new nets, with the dont_touch mark
lifted only while it does so, and routes the changed nets. The integration
notes list where the modules stand.

Spares taken by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``LAST_CLIPPED`` (interface, Clipped bytes) from 57 of
the 614 spares, with no cell added, removed, resized or moved
(``eco/held/patch.py`` applies the list in ``eco/held/spares.json``). The
copy is loaded from the count's sum at every edge at which ``draining_q``
is low, as the RTL patch describes, and read through ``core_rdata_q``'s
scan inputs, so that ``CLIPPED``'s own path into ``core_rdata_q`` keeps
every gate:

- Each copy flop sits in the scan chain just before its ``core_rdata_q``
  bit, and an inverter takes its QN to that bit's scan input. The bit's
  scan enable rises for ``scan_en`` or for a core read of word 6, so such
  a read loads the copy instead of the multiplexer's data.
- The sum reaches each copy flop through a tap cell at the sum's driver, a
  buffer where the read multiplexer takes the bit as it is and an inverter
  where it takes it inverted, so that the copy holds the count in true
  polarity and the count's path gains only an input pin.
- The copy flops stand in the north band's clock modules ``top_03`` to
  ``top_06``, each module's clock gate on the ungated core clock leaf
  nearest to it, with its enable from ``draining_q`` through one buffer
  and its test enable on that leaf's ``scan_en`` net.
- The error decode admits word 6 through a NAND2 and an inverter into the
  AOI211 that refused words 6 and 7, and ``ID`` bit 0 is set by an
  inverter and a NAND2 in front of ``prdata_q[0]``.

The hold and read modules were placed for a different build of the change,
with the copy at the count and an AOI22 multiplexer in front of the read
data (V1's groups). In run H1 that build missed setup at SS by 216 ps on
``CLIPPED``'s path into ``core_rdata_q``, which had 39 ps of slack in
release 1.2, and its copy flops sat on the count's leaf, 96 ps later at SS
than the register file's. So release 1.3 leaves the hold modules whole and
takes only the read modules' inverters.

The table below is written by ``eco/held/spares_table.py`` from
``eco/held/spares.json`` and the patch stage's report.

.. list-table::
   :header-rows: 1

   * - Spare
     - Role
     - New function
   * - ``spare_top_05_nand2_0``
     - address_low
     - NAND2 of ``apb_paddr[3]`` and ``apb_paddr[2]``
   * - ``spare_north_05_inv_0``
     - address_low_inv
     - inverter into the error decode's AOI211 (``clip_88335``, A2), so that only word 7 is refused
   * - ``spare_top_06_flop_2``
     - copy_0
     - copy flop, ``LAST_CLIPPED`` bit 0, in the chain just before ``core_rdata_q[0]``
   * - ``spare_top_04_flop_2``
     - copy_1
     - copy flop, ``LAST_CLIPPED`` bit 1, in the chain just before ``core_rdata_q[1]``
   * - ``spare_top_06_flop_0``
     - copy_2
     - copy flop, ``LAST_CLIPPED`` bit 2, in the chain just before ``core_rdata_q[2]``
   * - ``spare_top_04_flop_0``
     - copy_3
     - copy flop, ``LAST_CLIPPED`` bit 3, in the chain just before ``core_rdata_q[3]``
   * - ``spare_top_06_flop_1``
     - copy_4
     - copy flop, ``LAST_CLIPPED`` bit 4, in the chain just before ``core_rdata_q[4]``
   * - ``spare_top_06_flop_3``
     - copy_5
     - copy flop, ``LAST_CLIPPED`` bit 5, in the chain just before ``core_rdata_q[5]``
   * - ``spare_top_05_flop_3``
     - copy_6
     - copy flop, ``LAST_CLIPPED`` bit 6, in the chain just before ``core_rdata_q[6]``
   * - ``spare_top_05_flop_2``
     - copy_7
     - copy flop, ``LAST_CLIPPED`` bit 7, in the chain just before ``core_rdata_q[7]``
   * - ``spare_top_04_flop_1``
     - copy_8
     - copy flop, ``LAST_CLIPPED`` bit 8, in the chain just before ``core_rdata_q[8]``
   * - ``spare_top_04_flop_3``
     - copy_9
     - copy flop, ``LAST_CLIPPED`` bit 9, in the chain just before ``core_rdata_q[9]``
   * - ``spare_top_05_flop_1``
     - copy_10
     - copy flop, ``LAST_CLIPPED`` bit 10, in the chain just before ``core_rdata_q[10]``
   * - ``spare_top_05_flop_0``
     - copy_11
     - copy flop, ``LAST_CLIPPED`` bit 11, in the chain just before ``core_rdata_q[11]``
   * - ``spare_top_03_flop_2``
     - copy_12
     - copy flop, ``LAST_CLIPPED`` bit 12, in the chain just before ``core_rdata_q[12]``
   * - ``spare_top_03_flop_0``
     - copy_13
     - copy flop, ``LAST_CLIPPED`` bit 13, in the chain just before ``core_rdata_q[13]``
   * - ``spare_top_03_icg_0``
     - copy_gate_0
     - clock gate of its module's copy flops, on the nearest ungated core clock leaf, enable from ``draining_q``
   * - ``spare_top_04_icg_0``
     - copy_gate_1
     - clock gate of its module's copy flops, on the nearest ungated core clock leaf, enable from ``draining_q``
   * - ``spare_top_05_icg_0``
     - copy_gate_2
     - clock gate of its module's copy flops, on the nearest ungated core clock leaf, enable from ``draining_q``
   * - ``spare_top_06_icg_0``
     - copy_gate_3
     - clock gate of its module's copy flops, on the nearest ungated core clock leaf, enable from ``draining_q``
   * - ``spare_north_05_buf_0``
     - enable_buffer
     - buffer of ``draining_q``'s QN to the four clock gates' enables
   * - ``spare_top_04_nand2_1``
     - id_bit
     - NAND2 that sets ``ID`` bit 0 into ``prdata_q[0]``
   * - ``spare_north_04_inv_0``
     - id_bit_inv
     - inverter of ``prdata_q[0]``'s data
   * - ``spare_top_04_nor2_0``
     - load_select
     - NOR2: a core read of word 6 (word 6 select and the core's read load)
   * - ``spare_read_01_inv_6``
     - read_0
     - inverter from copy flop 0's QN to ``core_rdata_q[0]``'s scan input
   * - ``spare_read_01_inv_3``
     - read_1
     - inverter from copy flop 1's QN to ``core_rdata_q[1]``'s scan input
   * - ``spare_read_01_inv_5``
     - read_2
     - inverter from copy flop 2's QN to ``core_rdata_q[2]``'s scan input
   * - ``spare_read_01_inv_2``
     - read_3
     - inverter from copy flop 3's QN to ``core_rdata_q[3]``'s scan input
   * - ``spare_read_01_inv_1``
     - read_4
     - inverter from copy flop 4's QN to ``core_rdata_q[4]``'s scan input
   * - ``spare_read_01_inv_0``
     - read_5
     - inverter from copy flop 5's QN to ``core_rdata_q[5]``'s scan input
   * - ``spare_read_01_inv_4``
     - read_6
     - inverter from copy flop 6's QN to ``core_rdata_q[6]``'s scan input
   * - ``spare_read_00_inv_2``
     - read_7
     - inverter from copy flop 7's QN to ``core_rdata_q[7]``'s scan input
   * - ``spare_read_00_inv_0``
     - read_8
     - inverter from copy flop 8's QN to ``core_rdata_q[8]``'s scan input
   * - ``spare_read_00_inv_6``
     - read_9
     - inverter from copy flop 9's QN to ``core_rdata_q[9]``'s scan input
   * - ``spare_read_00_inv_4``
     - read_10
     - inverter from copy flop 10's QN to ``core_rdata_q[10]``'s scan input
   * - ``spare_read_00_inv_1``
     - read_11
     - inverter from copy flop 11's QN to ``core_rdata_q[11]``'s scan input
   * - ``spare_read_00_inv_3``
     - read_12
     - inverter from copy flop 12's QN to ``core_rdata_q[12]``'s scan input
   * - ``spare_read_00_inv_5``
     - read_13
     - inverter from copy flop 13's QN to ``core_rdata_q[13]``'s scan input
   * - ``spare_top_04_inv_0``
     - scan_select_0
     - inverter: scan enable of the ``core_rdata_q`` bits whose read inverter is in read module 0
   * - ``spare_top_05_inv_0``
     - scan_select_1
     - inverter: scan enable of the ``core_rdata_q`` bits whose read inverter is in read module 1
   * - ``spare_top_03_nor2_0``
     - scan_select_n
     - NOR2 of that read and ``scan_en``
   * - ``spare_north_07_inv_1``
     - tap_0
     - inverter from sum bit 0's net (inverted there) to copy flop 0's D
   * - ``spare_top_07_buf_0``
     - tap_1
     - buffer from sum bit 1's net to copy flop 1's D
   * - ``spare_top_07_inv_0``
     - tap_2
     - inverter from sum bit 2's net (inverted there) to copy flop 2's D
   * - ``spare_north_07_buf_0``
     - tap_3
     - buffer from sum bit 3's net to copy flop 3's D
   * - ``spare_top_08_inv_0``
     - tap_4
     - inverter from sum bit 4's net (inverted there) to copy flop 4's D
   * - ``spare_north_08_inv_0``
     - tap_5
     - inverter from sum bit 5's net (inverted there) to copy flop 5's D
   * - ``spare_north_07_inv_0``
     - tap_6
     - inverter from sum bit 6's net (inverted there) to copy flop 6's D
   * - ``spare_north_08_inv_1``
     - tap_7
     - inverter from sum bit 7's net (inverted there) to copy flop 7's D
   * - ``spare_top_08_buf_0``
     - tap_8
     - buffer from sum bit 8's net to copy flop 8's D
   * - ``spare_north_08_buf_0``
     - tap_9
     - buffer from sum bit 9's net to copy flop 9's D
   * - ``spare_top_06_inv_0``
     - tap_10
     - inverter from sum bit 10's net (inverted there) to copy flop 10's D
   * - ``spare_north_06_inv_1``
     - tap_11
     - inverter from sum bit 11's net (inverted there) to copy flop 11's D
   * - ``spare_top_06_buf_0``
     - tap_12
     - buffer from sum bit 12's net to copy flop 12's D
   * - ``spare_north_06_buf_0``
     - tap_13
     - buffer from sum bit 13's net to copy flop 13's D
   * - ``spare_top_05_nor2_0``
     - word_high
     - NOR2 of ``request_word_q[2]`` and ``[1]`` (outputs QN)
   * - ``spare_top_04_nand2_0``
     - word_select_n
     - NAND2: word 6 select, active low

The 557 spares left keep their tie nets, and ``make eco-held-check`` holds
them to release 1.2's rules on release 1.3's final database.

Power
-----

The grid has M1 and M2 rails on every row, M5 and M6 straps as in the kit's
grid (5.4 um pitch), 0.544 um M7 straps at 10.8 um, and wide M8 and M9 straps
for distribution. Vias join only adjacent strap layers: a stack from M5
straight to M8 leaves an M6 landing as tall as the 1.6 um M8 strap, which the
deck's 640 nm maximum M6 width forbids (run R3). The supply pins are the M9
straps. Each macro's M4 supply pins are strapped on M5 over the macro and
joined to the M6 straps above. Signals use M1 to M7 only.

Static drop is held to 3% of the supply on each rail, about 19 mV at 0.63 V,
with 3 mW for each SRAM. The eight macros draw about 38 mA together along
the south edge, so the M8 straps run over the macro row as well as over the
bands. At placement in run P6 the worst static drop is 9.3 mV on ``VDD`` and
11.4 mV on ``VSS`` against the limit of 18.9 mV, with the tool's default
activity for the logic. The logic's power from the workload run's activity
has not been measured yet.

Timing budget
-------------

At SS, 0.63 V and 100 C a stage has 888 ps, less 27 ps uncertainty and 22 ps
setup, which leaves 839 ps. With 5% derate on data and unshared clock, 799 ps
of derated path remain. SDFHx1 takes 95 to 125 ps from clock to QN there,
depending on clock slew and load, which leaves about 690 ps of logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Path
     - Content
     - Delay *(estimate)*
   * - selection merge
     - rank merge of two sorted lists of 8: 64 parallel 15-bit compares, a
       thermometer decode and a 16:1 AND-OR select
     - 350 to 400 ps
   * - accumulate loop
     - one-hot 4:1 operand select and 32-bit add
     - about 350 ps
   * - SRAM read
     - 218 ps plus 10% derate, wire to the read block
     - about 330 ps, less 52 to 56 ps skew credit
   * - SRAM write
     - ``write_data_q`` to ``wd_in``, 55 ps setup
     - about 150 ps, plus 52 to 56 ps skew debit
   * - broadcast
     - 210 um of wire east with repeaters
     - one register stage per two pairs if needed
   * - reciprocal step
     - three 20-bit trial subtractions and a select
     - about 400 ps
   * - crossings
     - held data into the other domain
     - bounded at 888 ps

A compare-exchange merge of four levels would take 600 to 700 ps and leave no
margin, so the running list uses the rank merge. After placement in run P6,
with ideal clocks, the worst setup slack of each unit is:

=======================================  ==============
Unit                                     Worst setup
=======================================  ==============
lanes (accumulate loop, ``fwd_near_q``)  -1.6 ps
softmax and geometry                     0.1 ps
drain                                    3.7 ps
selection                                4.0 ps
=======================================  ==============

======================================  ========  ==============================
Port                                    Outside   Inside
======================================  ========  ==============================
``pix_*`` inputs                        355 ps    484 ps to the edge register
                                                  after uncertainty and setup
``pix_tready``                          355 ps    506 ps from the clock, about
                                                  380 ps after clock to Q
``tile_end_valid``, ``bev_tready``      445 ps    394 ps to the ``pix_tready``,
                                                  tag, drain start and egress
                                                  registers
``tile_end_ready``, ``bev_*`` outputs   445 ps    416 ps from the clock, about
                                                  290 ps after clock to Q
``apb_*``                               4.0 ns    about 5.9 ns of the 10 ns
                                                  period
======================================  ========  ==============================

Flops are LVT, except the scan registers that the threshold swap after the
ECO gives SLVT (20 in run R7V); clock buffers are SLVT (Clocking). SLVT goes
only where repair or the swap needs it and stays at most 32% of cells,
counted on the routed netlist. After placement repair in run P6 it was
10.4% (6,017 cells); on the routed layout of run R7 15.6% (9,847 of
63,028).

Scan
----

Scan replaces all flops and is stitched by the flow, ordered by location.
The scan ports stand in the RTL with ``scan_out`` tied low.

=======  ==============  =====================================================
Chain    Clock           Flops in run R7
=======  ==============  =====================================================
0 to 7   ``core_clk``    980 to 1,418, 9,590 in all
8        ``apb_clk``     38, the APB side of ``lse_apb``
=======  ==============  =====================================================

No chain crosses clocks, and no chain ends on a synchronizer's first stage,
whose capture can be metastable and would then reach ``scan_out``. The chains
follow the clock leaves, and each of chains 1 to 7 starts at the first flop
after its even share that is clocked no later than the tree's mean at SS.
Hold on the path from ``scan_in`` counts from the port's input delay, which
refers to the mean, and in run R5 chain 3 began at a forwarding register
clocked about 90 ps late and missed shift hold by 33 ps at SS. In run R6 the
worst shift hold before any post-route repair was -1.75 ps. One load
of the longest chain takes about 14 us at 100 MHz. The chains are checked by
a scan shift simulation through each chain.

Modes and constraints
---------------------

==========================  ==========================  ========================
Item                        ``func``                    ``shift``
==========================  ==========================  ========================
``core_clk``, ``apb_clk``   888 ps, 10 ns               10 ns, 10 ns
``scan_en``                 0 by case analysis          1 by case analysis
``pix_*``                   355 ps in and out, 2 fF     4.0 ns in and out
                            load
``bev_*``, ``tile_*``       445 ps in and out           4.0 ns in and out
``apb_*``                   4.0 ns in and out           4.0 ns in and out
``scan_out``                false path, since it        4.0 ns
                            carries only test data
crossings, reset pins       888 ps maximum delay,       888 ps maximum delay,
                            datapath only               datapath only
==========================  ==========================  ========================

Inputs are driven by BUFx4 LVT, and outputs drive 8 fF except on the west
stream. The two clocks are asynchronous in both modes. Each timing exception
carries its reason in the constraint file, as in the table above.

RTL freeze
----------

The RTL is frozen at commit 305c670. The full sign-off runs R3 and R5 found
no miss whose cause lies in the RTL: their failures came from the flow (the
chain re-stitch, the clock wire estimate, the power via stacks, the trunk
rule, the array mapping in synthesis) and from constraints and crossings
that were not yet listed, and the bench, coverage (100% of lines and
branches) and mutants (30 of 30, 20 of 20) pass. From here an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. ``LANES`` stays at 16.

The array mapping was then fixed in the RTL. In R5 the memory pass
renumbered 476 registers of ``u_select``, and the netlists that mapped the
arrays in synthesis instead came out of ABC with a slower lane adder (runs
R4 and N1). Commit c54af21 declares the stage registers ``sort_q`` and
``half_q`` as packed vectors, so synthesis keeps their bit numbers (run N3).

Release 1.1 adds the ``CLIPPED`` register (Clipping counter) as an ECO on
release 1.0's final database, at the request of the BEV encoder's firmware.
The frozen RTL and scripts stay as they are, so that make rebuilds release
1.0 unchanged. The RTL, testbench and model changes are patches in
``eco/clip/``, which make applies to a copy in ``build/lse_clip/src``, and
the ECO itself is a script on the database (ECO for release 1.1). The
coverage and mutant figures above are release 1.0's. Release 1.1 has its own
in its sign-off.

The outline is fixed from run R5's placed and repaired area: cells, taps and
macros cover 20,489 um2, which is 54% of a 275.40 x 137.70 um core (510
rows). With the 4.32 um and 2.16 um die margins the die is 284.04 x 142.02
um, 40,339 um2, twice as wide as it is tall. The specification's limits hold
it as a goal on the die area (40,339 to 40,340 um2).

Closure
-------

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit fcbdae5. Run R8 is one ``make signoff THREADS=12``
from a clean clone at that commit: the flow from synthesis to GDS and the
views, every sign-off check in ``func`` and ``shift`` at SS, TT and FF, and
the project's own checks. The sign-off gave SIGNOFF PASS with 29 checks
passed, the record among them (frozen, antenna, rebuilt, levels and faults
have nothing to judge), and every own check passed. ``make views`` built the
hand-off views (GDS, LEF, Liberty at SS and FF with early companions,
netlists with and without supplies, SPEF, and SDC for both modes), and
``make check-views`` passed on them. ``signoff run signoff/lse.toml
--release`` at the same commit gave SIGNOFF PASS with release true in its
report, with ``signoff/pending`` empty (run R8 record). The frozen outline is
set in ``flow/config.mk`` and held as a goal (RTL freeze).

R8's figures equal those of run R7V, which took R7's routed database through
the threshold swap and wrote ``runs/signoff.csv``, and R8's record check
compares with that file. Run R10, a clean clone built with ``make gds views
THREADS=12`` at cc7dd04, rebuilt the same database (the threshold swap chose
the same 57 cells, setup +7.40 ps), gave SIGNOFF PASS again and passed every
own check. Run R11 at 733ff92 reproduced the figures once more (Release 1.1
below).

An earlier declaration named commit 1150911 (run R7, SIGNOFF FAIL with setup
at -8.7 ps). It is withdrawn. The commits after the release change
documents, run records and report scripts, and add the ECO stage's
second-pass branch, which ``make`` does not take because its ECO reads
``4_route.odb``. They keep the release buildable. Note that the second-pass
branch changes the ECO stage's content stamp, so a build at a later commit
runs the ECO stage again.

Setup at SS was closed by the threshold swap, not by repair. The ECO stage
repairs on extracted wires and then routes the whole block again, and that
reroute took back 11 ps (R5E) and 15 ps (R7) of the slack that the repair
had gained. In R7 it left -8.7 ps on 11 lane-loop endpoints. The threshold
swap after it gives each cell on a path under 5 ps its SLVT twin, which has
the same outline, pins and routing obstructions, so no wire moves. It
swapped 57 cells, 20 of them scan registers, and took setup to +7.4 ps with
hold unchanged (runs R7V and R8, Routing and repair after routing).

What was closed for release 1.0: the specification and interface, the
reference model, the full-size RTL (``LANES`` = 16), the testbench (twelve
listed runs, 100% line and branch coverage, and a long counter run outside
CI), the constraints for ``func`` and ``shift``, synthesis with scan flops,
the floorplan, the power grid, slice placement, a clock tree built by
location with gate balancing, useful skew by group, SRAM leaves and scan
chains stitched by clock leaf, global and detailed routing with repair, the
post-route ECO stage on extracted wires, the threshold swap after it, fill
and GDS, the hand-off views with their checks, the integration notes, and
the sign-off (SIGNOFF PASS on R8).

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the read-only register ``CLIPPED`` (0x014), the count of
bytes at full scale on the east stream, and ``ID`` version 2 (0x4C534502)
(Clipping counter). It is made as an ECO on release 1.0's final database
(``make eco-clip``, scripts and patches in ``eco/clip/``), so ``make`` still
rebuilds release 1.0 unchanged. What was closed for it: the interface and
specification of ``CLIPPED`` with its review (V1 to V10), the RTL, testbench
and model changes as patches, the ECO stages from the cone copy to the
views, its sign-off configuration with the frozen table, and its record.

Release 1.1 is commit 733ff92. Run R11, one ``make signoff THREADS=12`` in a
clean clone at that commit, rebuilt release 1.0 and applied the ECO to its
final database from the committed files alone, and built both releases'
views. Its SPEF, netlists and LEF equal those of R10 and E8. ``lse_clip``
gave SIGNOFF PASS with the release bars and 30 checks, the record and the
frozen table among them. The frozen check covers the ports, pins, pin order,
outline, placement with no start cell moved, and the clock tree, with the
listed exceptions. The goals allow at most 700 cells added and 0 moved,
against 569 and 0. ``lse`` gave SIGNOFF PASS likewise with 29 checks, both
reports carry release true, and every own check of both releases passed,
``make clip-check-views`` on release 1.1's hand-off views among them (run
R11 record).

Run E8 (``make eco-clip eco-clip-views THREADS=12`` at 97e06f3 on R10's
clone) had built the same database first. Its record run (``signoff run
signoff/lse_clip.toml --record``) wrote release 1.1's rows of
``runs/signoff.csv``, and its release run at 52240ac passed. An earlier
declaration named 52240ac. The figures are the same, and 733ff92 is the
commit whose single ``make signoff`` gives them. The commits after 733ff92
add the held-net route study (``eco/clip/held/``, ``make eco-clip-held``,
run E9), its record and the README, and change no stage input of either
release.
The records of release 1.1 are those of R11, E5 to E8, E4, and E1 to E3.

What changes for the chip is in the integration notes (Release 1.1): the
register map and ``ID``, scan chain 7's length and polarity, the values of
the ``apb_prdata`` arcs, the timing figures, an unchanged LEF, and no spare
cells.

Four runs decided the ECO (runs E5 to E8 record). The ECO copies the
changed registers' cones from the patched copy's synthesis into release
1.0's final database, places the new cells with every start cell locked,
repairs with the touched nets timed from their placement, routes, and runs
release 1.0's threshold swap, final stage and views (ECO for release 1.1).
Routing only the touched nets crashed the router while it wrote its wires
back (E5, after DRT-1231 in E1 to E3), so the whole block is routed in
detail from release 1.0's guides. The count made in one cycle, 24 gates
deep, missed setup by 25.6 ps after routing (E6), so the count of a taken
beat is now held in a 5-bit register and added at the next edge, with reads
returning the sum. The interface sees the same values as before. The new
registers' leaf hangs below the leaf that clocks most of what they read,
and a new register that reads new registers starts at their centre (E7).
Run E8 met setup by 6.64 ps and hold by 3.72 ps without a threshold swap.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the spare cells (Spare cells above) to release 1.1's final
database and is the tape-out database. It is declared at commit 448088d:
run R12 built releases 1.0, 1.1 and 1.2 in a clean clone from an empty build
folder and gave SIGNOFF PASS with the release bars for all three. Every own
check of each release passed, the floorplan check of release 1.2 after its
chain count learnt to leave out the spare flops (commit 1f3f499, rerun on
R12's database; runs R12 record). Releases 1.0 and 1.1
came out as R11 built them.

The spares were meant to be routed as a metal-only change routes: the tie
nets alone, every other wire held. Three attempts failed on the router's
checker (runs SP1 to SP3), so release 1.2 routes the whole block again, as
release 1.1 does. Its first full build (run SP4) had three west modules and
the threshold swap. The swap changed 31 cells, which the frozen netlist
keeps, and an XNOR2 of the west band lay 33.5 um from the band's east edge,
over the 32 um reach, so release 1.2 takes no swap and has six west modules.
Setup at SS is +3.22 ps against release 1.1's +6.64 ps, and hold at FF
+5.29 ps against +3.72 ps, both moved by the reroute.

Release 1.3
~~~~~~~~~~~

Release 1.3 adds ``LAST_CLIPPED`` (interface, Clipped bytes) as a
metal-only change on release 1.2's final database, from 57 of its spares
(Spares taken by release 1.3 above). It is declared at eca601f by run R13
(run record R13): ``make signoff THREADS=12``, which built release 1.3,
gave SIGNOFF PASS with the release bars for the four releases and passed
every own check. Its figures equal those of the development run H9 (run record
H1 to H9), which routed the block again, as releases 1.1 and 1.2 do.
Three sign-off runs side by side beside release 1.3's route went over the
machine's 47 GiB, so the sign-off runs go one at a time. One invocation
from an empty build folder, run I2 at 7949500 (run record I2), built the
four releases and signed them off with the release bars in 18,459 s
(5 h 8 min), with the same figures and every own check passing.

The first build (H1) followed the spare plan: copy flops at the count and
an AOI22 multiplexer in front of the read data. It missed setup at SS by
216 ps on ``CLIPPED``'s own path into ``core_rdata_q``, so the read now
goes through ``core_rdata_q``'s scan inputs and the copy flops moved next
to the register file (Spares taken by release 1.3). The route of the
touched nets alone failed three ways (H2 to H4, run
records H1 to H9 and H3), so the change replaces 13 metal and via
masks (M1 to M7, V1 to V6) and keeps V7, M8, V8 and M9 with every base
layer. The first whole-block route (H5) passed the sign-off but left
``u_select.list_clk``'s leaf inputs at 60.05 ps of clock slew at SS, a net
that the change does not touch (58.80 ps in release 1.2). Keeping the
untouched clock nets' wires crashed the detailed router (H6), clock layers
of M4 to M7 changed nothing (H8), and double spacing on that net, whose
wire capacitance was two thirds coupling, brought the worst tree pin to
54.68 ps (H9). Setup at SS is +3.92 ps against release 1.2's +3.22 ps, on
the same ``bev_tready`` paths, and hold at FF +4.52 ps against +5.29 ps, on
a chain hop into a copy flop behind a clock gate. Power is 72.98 mW against
73.13 mW.

Open items
~~~~~~~~~~

None of these stands against a sign-off check.

- Release 1.1's route redoes every signal wire of the block from release
  1.0's guides. Routing only the touched nets stopped three times with
  DRT-1231 on an untouched register's scan input (E1 to E3) and, with that
  net taken up too, held 422 violations and crashed while writing its wires
  back (E5). Why that wire meets the pin away from its access points was not
  found. The held-net study, run E9 (``make eco-clip-held``), routes only
  the touched nets in a scratch session from DEF in which every other net is
  held as a special net. Two rounds reach 0 violations in the router's own
  check (the second adds the dozen held nets that the first round's 13
  shorts name), every held net keeps release 1.0's resistance, and hold
  stays at release 1.0's +5.21 ps against the whole-block route's +3.72 ps.
  Setup is about 1 ps lower (+5.35 ps against +6.28 ps, the ECO scripts'
  own timing). Run E10 took that database through the release flow and a
  sign-off run. It times at +6.72 ps setup and +5.21 ps hold in the
  sign-off, but fails routing and drc (275 and 32 markers between routed and
  held wires, and held wires over new cells, which the router did not check
  with the held nets special), LVS (10 shorts through new registers, on the
  same held wires) and grid, and ir stopped, because a database read from
  DEF loses its global connection rules. The verdict is SIGNOFF FAIL, and
  the study is not taken into release 1.1 (runs E9 and E10 record).
- Release 1.1's hold at FF is 3.72 ps in both modes. That is under the 4 ps
  floor that the threshold swap keeps and above 0 (no swap was needed).
- The 1.1 bench now pins the sampling edge of reads set up apart from the
  access before them and holds every core access to its window against
  ``apb_pready``, each check seen to fail on a bad copy (``make
  eco-clip-bench-probes``). The pinned edge assumes a simulation without
  delays, and reads that follow another access at once are held to their
  window only (Tests, Weaknesses of the 1.1 bench). Of the seed-2 mutant
  probe's two survivors in release 1.0's logic, ``lse_select.sv:65`` is
  proven equivalent (``make check-mutant-select``), and ``tiles_q[13]`` is
  reached only by ``make bench-long`` (Tests, Mutants of release 1.1).
- Release 1.2's spare cells are routed with the whole block again. A
  metal-only route of the tie nets with every other wire held failed in
  three attempts, because with the held nets special the router does not
  apply the corner and end-of-line rules to their shapes (runs SP1 to SP3
  record), so a metal-only change on release 1.2 must start from that
  finding. Release 1.2's setup at SS is 3.4 ps under release 1.1's, from
  that reroute.
- Release 1.2's record row in ``runs/signoff.csv`` was written by a
  ``--record`` run on run SP4's database (575 spare cells and a threshold
  swap, since dropped), and the release run is held to it within 2%.
- Mean clock insertion after the tree stage is 406.9 ps at SS against the
  350 ps target (Clocking). The ingress edge group, spread over 120 um of
  the west band, sets the padding target 29 ps above the next group. The
  worst tree pin at SS, 59.1 ps, leaves 0.9 ps to the 60 ps limit (run R7
  record).
- A second pass of the ECO stage on its own output stopped in setup repair
  with RSZ-0074 on R7's and R7V's databases, because the global router took
  the ECO's detailed wires as routes. Since the release, ``flow/eco.tcl``
  clears guides and wires and routes globally afresh when ``ECO_INPUT``
  names its input. Run that way on R8's threshold-swapped database, the
  stage completed and the slice check passed on the result (4,400 of
  4,400), but its reroute left -19.6 ps at SS, and +5.1 ps after the
  threshold swap, which was not taken further (run R7V record). The ECO
  stage routes every signal wire again (about 25 minutes at 12 threads),
  because a reroute of only the changed nets crashed the router while
  writing its wires back (run R5E).
- The lane adder is mapped as a ripple of MAJ cells in this netlist. ABC
  gets no delay target, so its area recovery decides the adder's structure
  (runs N1 to N3). A separate ABC run for the lanes would fix it for about
  1,100 cells (run N2).
- The scan chains are 980 to 1,418 flops long, because moving each cut to
  an early flop unbalanced them (Scan).
- The ``registers`` run still spends 3 to 5 s on the overflow check, which
  is at the specification's floor of 32,769 records. ``scan_out`` is unknown
  in ``func`` on the stitched netlist, where the interface gives it no
  meaning. The capture check takes one functional edge per state and uses
  zero-delay models, and there is no Liberty view of shift mode. On the
  memory-mapped netlist of run R4 the floorplan check traced only eight of
  nine chains. That was not looked into after the netlist was dropped.
- Some script pieces are repeated. The scan capture script repeats the scan
  shift script's netlist and chain helpers, the testbenches repeat the
  block's port hookup, the flow sessions repeat their library and
  constraint preamble, and the threshold swap's two sessions repeat their
  loading lines. The ECO's scripts repeat pieces of the frozen flow (the
  locked legalisation, the router's retry loop, the marker count and the
  sessions' preamble), which stays as it is so that ``make`` rebuilds
  release 1.0 unchanged. The held-net study's preparation
  (``eco/clip/held/prepare.tcl``) repeats the start of release 1.1's route
  procedure (``clip::route`` in ``eco/clip/lib.tcl``), which stays as it is
  so that release 1.1's route stage keeps its inputs. Release 1.2's stage
  rules (final stage, picture, views) and its route session's preamble
  repeat release 1.1's, its rounds driver repeats the held-net study's, and
  the selection mutant's proof repeats the room mutant's Yosys helper.
  Release 1.3's stage rules, probe target and route preamble repeat release
  1.2's and 1.1's, its patch script repeats the cone copy's Liberty reader
  and the spare placement's helpers, and the special-net study
  (``eco/held/special/``) repeats release 1.2's rounds driver and replay
  and the held-net study's preparation and scratch route, which stay as
  they are so that the earlier studies keep their inputs
  (``duplicates --change --base 9d3108f``, 16 pairs).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A run of ``bash .ci/run`` at 5bec3e1, on a machine loaded by a parallel
sign-off run, failed its sign-off function step once. The sign-off
command's mutant runner reported ``prlimit: failed to execute
.../bench0/test=apb_reset.sh: Text file busy``. The same step rerun in that
clone passed (mutants 2 of 2, 1 min 56 s), and the other nine steps passed
in that run. It looks like a race in the command's own runner and was seen
once, so it stays listed here. The latest run, ``bash .ci/run`` at 1d61f16
in a fresh clone with an empty HOME and ``THREADS=4``, passed 10 of 10 steps
in 16 min 20 s with an eight-thread build and sign-off running beside it.
A run at bc3aec4 in a fresh clone with an empty HOME and ``THREADS=3``,
beside run R12, passed the ten steps of that list and failed the new step
for release 1.2, because a run of the lock check alone judges nothing where
the lock is not at hand. Commit d0c55dc adds the design check to that step,
which then passed alone in the same clone (lock not applicable, design 14
of 14). The whole script, with release 1.3's two steps (the patched model's
tests and ``signoff run signoff/lse_held.toml --only lock,design,bench``),
ran at 47274a3 in a fresh clone with an empty HOME and ``THREADS=4``,
beside two route runs and a sign-off run: 13 of 13 steps passed in 21 min
37 s (release 1.3's bench step 104 s). At f5484a3, which adds the sign-off
inputs step, ``bash .ci/run`` in a fresh clone with an empty HOME and
``THREADS=4`` passed 14 of 14 steps in 17 min 14 s (the sign-off inputs step
2 s). Later commits change documents and run records, which ``make docs``
checks.

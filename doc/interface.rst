Gableroof-LSE interface
=======================

Gableroof-LSE (top module ``lse``) lifts camera pixel features into a 16 x 16
bird's-eye-view tile. Pixel records arrive on the west AXI4-Stream, tile-end
markers on the north tile control port, and each closed tile leaves as 512
beats on the east AXI4-Stream. Software sets the output scaling and reads
status over APB3. This page gives everything that can be seen at the ports
and registers, so that the block can be verified from it. The reference model
(``model/lse_model.py``) computes the same east stream bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 888 ps in functional mode (SDC clock ``core_clk``)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``apb_pclk``
     - in
     - APB clock, 10 ns (SDC clock ``apb_clk``), asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - APB reset, active low, asynchronous to ``apb_pclk``

Every port other than the APB ports is timed on ``clk``. The APB ports are
timed on ``apb_pclk``. The two clocks may stand in any ratio, and the
register crossing works for every ratio (the bench also runs ``clk`` at 16 ns
against ``apb_pclk`` at 10 ns).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pix_tdata``
     - 256
     - in
     - pixel record beat
   * - ``pix_tvalid``
     - 1
     - in
     - beat valid
   * - ``pix_tlast``
     - 1
     - in
     - last beat of a record
   * - ``pix_tready``
     - 1
     - out
     - beat accepted when high together with ``pix_tvalid``
   * - ``tile_end_valid``
     - 1
     - in
     - tile-end marker presented
   * - ``tile_end_ready``
     - 1
     - out
     - marker accepted when high together with ``tile_end_valid``
   * - ``bev_tdata``
     - 128
     - out
     - BEV beat, 16 signed INT8 channels
   * - ``bev_tvalid``
     - 1
     - out
     - beat valid
   * - ``bev_tlast``
     - 1
     - out
     - last beat of a tile
   * - ``bev_tready``
     - 1
     - in
     - beat taken when high together with ``bev_tvalid``
   * - ``apb_paddr``
     - 12
     - in
     - byte address, bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - APB3 control
   * - ``apb_pwdata``
     - 32
     - in
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - 1
     - out
     - ends the access phase
   * - ``apb_pslverr``
     - 1
     - out
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 9
     - in
     - scan chain inputs
   * - ``scan_out``
     - 9
     - out
     - scan chain outputs. In functional mode they show the last flop of each
       chain and carry no meaning.

A transfer on a stream or on the tile control port takes place at a rising
edge of ``clk`` at which both valid and ready are high. The sources must keep
to AXI4-Stream rules: once valid is high, it and the data stay unchanged
until the transfer. The block keeps to the same rule on ``bev_*``.

Pixel records
-------------

A record is six beats, with ``pix_tlast`` on the sixth. Numbers are two's
complement unless marked unsigned.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0 to 3
     - ``8j+7:8j``, j = 0 to 31
     - depth logit of bin 32b + j (INT8, 1/16 nat per LSB), b being the beat
   * - 4
     - ``8c+7:8c``, c = 0 to 31
     - feature of channel c (INT8)
   * - 5
     - ``15:0``, ``31:16``
     - ray origin x, origin y (Q8.8, in cells)
   * - 5
     - ``47:32``, ``63:48``
     - ray step x, step y per bin (Q8.8, in cells)
   * - 5
     - ``255:64``
     - ignored

Framing
~~~~~~~

The beat count restarts after every beat with ``pix_tlast``, and after
reset. A record is kept only if ``pix_tlast`` comes on its sixth beat. A
record whose ``pix_tlast`` comes earlier or later is discarded whole, sets
``STATUS.FRAME_ERROR`` and is not counted in ``PIXELS``. The flag is set at
the second edge after the discarded record's last beat is accepted, or, for a
record of one beat that waits for the front end, at the second edge after the
front end takes it, which can be after a drain and after a write that cleared
the flag in between. Beats are accepted as usual while a discarded record
passes. For example, when a core reset
cuts a record after its third beat and the source then presents beats 3 to 5,
those three beats form a short record that is discarded, and the next record
is processed normally.

Processing
~~~~~~~~~~

For each kept record the block does the following. The model defines each
step exactly, including its tables.

1. Selection. The key of bin n is the 15-bit value {logit, 127 - n} with the
   logit signed, so that keys are distinct and equal logits rank the lower
   bin first. The eight bins with the largest keys are kept.
2. Softmax. With m the largest kept logit, each kept bin gets
   ``E[m - logit]`` from the exponential table
   (``E[d] = round(32768 * exp(-d / 16))``, d = 0 to 255, zero from d = 178).
   ``S`` is the sum of the eight values and ``R = floor(2**32 / S)``. The
   weight is ``E * R / 2**24`` rounded half to even and limited to 255, an
   unsigned fraction of 256.
3. Geometry. For kept bin n, ``px = origin_x + n * step_x`` in Q8.8 and the
   cell column is ``x = floor(px / 256)``, likewise y. The sum is exact (24
   bits signed), with no wrap to 16 bits. A bin with x or y outside 0 to 15 is
   dropped. The cell index is ``16y + x``.
4. Accumulate. For each kept bin that is not dropped and each channel c, the
   product of weight and feature c (a signed 17-bit value) is added to the
   32-bit accumulator of that cell and channel. A bin with weight 0 still
   takes its update slot and adds zero.

Accumulators start at zero after a core reset and after each drain. The sums
do not depend on the order of updates, and updates to the same cell from
successive pixels give the same sums as when applied one at a time.

Overflow bound
~~~~~~~~~~~~~~

A tile may hold at most 32,768 kept records. The eight weights of a record
sum to at most 259. They sum to at most 256 before rounding and each rounding
adds at most one half, and a sum of 260 would need ``S * R = 2**32``, in
which case slot 0 is exact and only seven slots can round up. The model
reaches 259 with d = {0, 2, 2, 2, 2, 2, 2, 7}. A feature is at least -128,
so one record moves one accumulator by at most 33,152 and a tile by at most
1,086,324,736, below 2**31. When the 32,769th record of a tile is kept,
``STATUS.OVERFLOW`` is set. Only the 32,769th record of a tile sets it, so a
write of 1 later in that tile clears it until another tile overflows. The
sums of such a tile are not specified.

Tile control and drain
----------------------

A tile-end marker closes the open tile. A record belongs to the tile that is
open when its last beat is accepted. From the cycle after ``tile_end_valid``
is first seen high until the marker is accepted, ``pix_tready`` is low. A
last beat can still be accepted at the edge at which the marker is first
seen, and that record belongs to the closed tile, but none is accepted after
it until the marker is accepted. A marker accepted at the same edge as a record's last beat closes
the tile after that record.

``pix_tready`` is high when the block is out of reset, its memories are
cleared, no marker is waiting and the front end has room. The front end holds
one record in each of selection, the first softmax stage and the second
softmax stage, and records move on every 16 cycles while no drain holds them.

``tile_end_ready`` is high when the block is out of reset, its memories are
cleared and no tile is draining. It falls at the acceptance of a marker and
stays low until the last beat of that tile has been taken on the east stream,
so a second marker waits while a tile drains. It is high again from the edge
at which the last beat is taken, so the next marker can be accepted at the
following edge at the earliest.

At the acceptance of a marker the block copies ``SHIFT``, and the whole
drain of that tile uses the copy. A later write to ``SHIFT`` applies to the
next marker.

The drain starts once every kept record of the closed tile has been added.
Records of the next tile may be accepted during the drain. They pass through
the front end and wait until the drain has cleared the memories, so
``pix_tready`` falls when the front end is full.

The drain sends two beats for every cell k = 0 to 255 in order. Beat 0 holds
channels 0 to 15 and beat 1 channels 16 to 31, channel c in bits
``8(c mod 16)+7:8(c mod 16)``. ``bev_tlast`` is high on beat 1 of cell 255
and low otherwise. Each byte is the accumulator ``v`` divided by
``2**SHIFT``, rounded half to even and limited to -128 to 127. With
``SHIFT`` = 0 the value is only limited. For example, with ``SHIFT`` = 2,
v = 6 gives 2 (1.5 rounds to 2), v = 10 gives 2 (2.5 rounds to 2) and
v = -6 gives -2.

``bev_tready`` may be low for any number of cycles. The drain then waits and
no beat is lost or repeated. ``bev_tvalid`` stays high until each beat is
taken.

Drain latency
~~~~~~~~~~~~~

A record is in flight from its first beat until 60 cycles after the edge
that accepts its last beat, or, if any of its beats is accepted during a
drain, until 62 cycles after the edge at which that drain's last beat is
taken, whichever is later. With no record in flight and ``bev_tready`` high,
``bev_tvalid`` is high in cycle 9 at the latest, counting the cycle that ends
with the marker's acceptance edge as cycle 0. The drain latency is that cycle's number. With ``bev_tready`` held high, the 512 beats of a tile follow
each other in consecutive cycles.

Throughput
~~~~~~~~~~

With records presented back to back and ``bev_tready`` high, the block keeps
one record every 16 cycles within a tile. Each drain adds at least 512
cycles.

Registers
---------

APB3 with wait states. ``ID`` is answered in the APB domain with no wait
state. Every other register lives in the core domain. An access to it is
carried to the core with a four-phase handshake and ends after a few
``apb_pclk`` cycles, typically four to six. Write data takes effect in the
core before ``apb_pready`` rises.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read only
     - 0x4C534503
     - bits 31:8 block identifier 0x4C5345, bits 7:0 version (1 in release
       1.0, 2 in releases 1.1 and 1.2, 3 in release 1.3)
   * - 0x004
     - ``SHIFT``
     - read, write
     - 0
     - bits 4:0, drain shift
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``OVERFLOW`` and bit 1 ``FRAME_ERROR`` are sticky and cleared by
       writing 1. Bit 2 ``DRAINING`` (read only) is high from a marker's
       acceptance until that tile's last beat is taken. Bit 3 ``READY``
       (read only) is high once the memories are cleared after a core reset.
   * - 0x00C
     - ``PIXELS``
     - read only
     - 0
     - bits 16:0, kept records of the open tile, limited at 0x1FFFF. A kept
       record counts at the edge after its last beat is accepted. Set to 0 at
       the edge after a marker's acceptance.
   * - 0x010
     - ``TILES``
     - read only
     - 0
     - bits 15:0, markers accepted since the core reset, wrapping. A marker
       counts at the edge after its acceptance.
   * - 0x014
     - ``CLIPPED``
     - read only
     - 0
     - bits 13:0, bytes at full scale (-128 or 127) in the beats of the
       current tile taken on the east stream. Set to 0 at the acceptance of
       a marker. Releases 1.1, 1.2 and 1.3.
   * - 0x018
     - ``LAST_CLIPPED``
     - read only
     - 0
     - bits 13:0, the whole ``CLIPPED`` count of the last tile whose last
       beat was taken on the east stream. Release 1.3 only.

A write to a read-only register or field (``ID``, ``PIXELS``, ``TILES``,
``CLIPPED``, ``LAST_CLIPPED``, ``STATUS`` bits 3:2) has no effect and no
error. Bits not listed read 0. An access to any other address (0x01C, for
example) ends in its first access cycle with ``apb_pslverr`` high, read data
0 and no effect. When a sticky bit is set by
the core and cleared by a write in the same core cycle, it stays set.

Reading a core register
~~~~~~~~~~~~~~~~~~~~~~~

The core samples a read at one rising edge of ``clk``, edge S, and returns
the register as it stands after edge S-1. Every change made at edge S-1 or
earlier is included and none made at edge S or later. The count register
feeds the read multiplexer directly, with no register in between.

Let A be the ``apb_pclk`` edge that ends the access's setup phase and P the
``apb_pclk`` edge at which ``apb_pready`` rises. For every access, S is no
earlier than the fourth rising edge of ``clk`` after A, and it comes before
``apb_pclk`` edge P-2.
The APB side raises its request at A only when the acknowledge of the
previous core access has already been seen to fall, which is the case when
A comes at least 3 + ceil(5 Tclk / Tapb) ``apb_pclk`` edges after the
previous core access's P (4 edges with ``clk`` at 888 ps and ``apb_pclk`` at
10 ns, 11 edges with ``clk`` at 16 ns). S is then the fourth rising edge of
``clk`` after A, or the fifth when the first synchronizer stage misses the
request, and a test accepts either. A ``clk`` edge at the same instant as A
does not count as after A.

Clipped bytes
~~~~~~~~~~~~~

``CLIPPED`` counts the bytes of the east stream whose value is -128 (0x80) or
127 (0x7F). A beat counts once, at the edge at which it is taken
(``bev_tvalid`` and ``bev_tready`` both high), with between 0 and 16 bytes.
A beat held by a low ``bev_tready`` is not counted until it is taken. A byte
of -127, 126 or any other value does not count, whatever the accumulator held
before it was limited. A read sampled at edge S therefore returns the bytes
of every beat of the tile taken at edges before S.

The count is set to 0 at the edge at which a marker is accepted. It is 0
while the core is in reset and reads 0 once the core is out of reset, until
the next tile's beats are taken. An APB reset does not change it.

``DRAINING`` falls at the edge L at which the last beat is taken, which is
also the edge at which that beat is counted, and ``tile_end_ready`` is high
from edge L on. The next marker can therefore be accepted at edge L+1 at
the earliest, and it sets the count to 0. A read sampled after L and no
later than the next marker's acceptance returns the tile's whole count. When
the next marker is already waiting, that window is one cycle, and a read of
``STATUS`` that returns ``DRAINING`` = 0 does not mean that a later read of
``CLIPPED`` still holds the whole count. In releases 1.1 and 1.2, software
that needs every tile's count reads ``TILES``, ``STATUS``, ``CLIPPED`` and
``TILES`` again, and keeps the count only when both ``TILES`` reads agree
and ``DRAINING`` is 0. With markers back to back that sequence can fail
every time, so the tile source must then hold the next marker until
``CLIPPED`` has been read. Release 1.3 removes that restriction with
``LAST_CLIPPED`` (below).

A tile holds 8,192 bytes, so the count never exceeds 8,192 and cannot wrap.

For example, a tile drained with ``SHIFT`` = 0 whose cells all hold 200 in
channel 3 and small values elsewhere sends 127 in byte 3 of beat 0 of each
of its 256 cells, and ``CLIPPED`` reads 256 after the drain.

Count of the last tile
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 only. ``LAST_CLIPPED`` holds the whole ``CLIPPED`` count of the
last tile whose last beat was taken on the east stream. When that beat is
taken at edge L, the register takes the tile's whole count at edge L+1 and
keeps it until the edge after the next tile's last beat. A marker's
acceptance, a write and an APB reset leave it unchanged. A read sampled at
edge S therefore returns the whole count of the last tile whose last beat
was taken at edge S-2 or earlier, or 0 if no tile has drained since the core
reset. A read sampled at S = L+1 still returns the count of the tile before.

Take the case that ``CLIPPED`` alone cannot serve. The last beat of tile A
is taken at edge 1000 while marker B waits, and B is accepted at edge 1001.
Every ``LAST_CLIPPED`` read sampled from edge 1002 up to the edge after B's
last beat returns A's whole count, while ``CLIPPED`` reads B's running count.
A read sampled at edge 1001 still returns the count of the tile before A.

Software that needs every tile's count reads ``TILES`` (value t),
``LAST_CLIPPED`` (value c), ``STATUS`` and ``TILES`` again. Tile t is the
tile whose marker made ``TILES`` t.

1. If both ``TILES`` reads return t and ``DRAINING`` is 1, c is the whole
   count of tile t-1, the tile drained before the one now draining.
2. If both return t and ``DRAINING`` is 0, software reads ``LAST_CLIPPED``
   and ``TILES`` once more. If ``TILES`` still returns t, that second
   ``LAST_CLIPPED`` value is the whole count of tile t.
3. Otherwise a marker was accepted during the sequence, and software starts
   again.

This works because tile t's marker was accepted at least two edges before
the first ``TILES`` read was sampled, so the last beat of the tile before it
came at least two edges before the ``LAST_CLIPPED`` read, and ``DRAINING`` =
1 shows that tile t's own last beat came later. A ``TILES`` read that still
returns t leaves the next tile's marker at the edge before that read or
later, so the next tile's last beat comes after every read of the
sequence. Markers may come back to back and the tile
source never has to hold one. Software misses a tile's count only when it
completes no such sequence between the end of that tile's drain and the end
of the next one, which are at least 512 ``clk`` cycles apart (two beats for
each of 256 cells).

A core reset sets ``LAST_CLIPPED`` to 0 with the other core registers, and
it reads 0 once the core is out of reset until the first tile's drain ends.
The count of a tile cut by the reset is lost.

Resets
------

Each reset pin is sampled by a synchronizer on its own clock and then acts
synchronously. Let E be the first rising edge of the clock at which the reset
pin is sampled low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Takes effect at
     - Minimum low time
     - Clears
   * - ``rst_n``
     - edge E+3 of ``clk``
     - 64 ``clk`` cycles and 6 ``apb_pclk`` cycles, both clocks running
     - the whole core domain, the accumulators (by a clearing sweep) and
       ``SHIFT``, ``STATUS``, ``PIXELS``, ``TILES``, ``CLIPPED``,
       ``LAST_CLIPPED``
   * - ``apb_presetn``
     - edge E+2 of ``apb_pclk``
     - 4 ``apb_pclk`` cycles and 8 ``clk`` cycles, both clocks running
     - the APB slave and its side of the handshake, no core register

Transfers up to and including the edge at which the reset takes effect are
taken normally. From then on, while the core is in reset and until its
memories are cleared, ``pix_tready``, ``tile_end_ready`` and ``bev_tvalid``
are low. The clearing sweep writes all 256 words after the reset is released.
With R the first rising edge of ``clk`` at which ``rst_n`` is sampled high,
``pix_tready`` and ``tile_end_ready`` rise no earlier than edge R+256 and no
later than edge R+264.

A core reset discards every record in flight, the open tile and a drain in
progress. The east stream of a tile cut by a core reset ends without
``bev_tlast``, and the BEV encoder must drop that tile on the block's reset.
A record cut by a core reset is treated as described under Framing.

A reset of one domain alone leaves the other running.

* APB accesses while the core is in reset. The APB side keeps a synchronized
  copy of the core's reset, which shows the core in reset from 1 to 4
  ``apb_pclk`` edges after the core reset takes effect until 1 to 4 edges
  after the core leaves reset. While the copy shows the core in reset, an
  access to a core register ends in its first access cycle with
  ``apb_pslverr`` high and no effect, and an access already waiting for the
  core is ended the same way. An access that the core completes before its
  reset takes effect ends normally, or with ``apb_pslverr`` if the
  acknowledge is lost to the reset; a write so ended may or may not have
  been applied, and the reset then sets the register to its reset value.
* APB reset during an access. An access in progress when the APB reset takes
  effect is abandoned, and ``apb_pready`` is low while the APB side is in
  reset. A write already carried to the core may still be applied there.
* The first access after the APB reset. The synchronized copy of the core's
  reset is itself reset to show the core in reset. An access to a core
  register whose access phase starts within 4 ``apb_pclk`` cycles after
  the first edge at which ``apb_presetn`` is sampled high ends with
  ``apb_pslverr``. From the 7th cycle on, with the core out of reset, it ends
  normally. In between either outcome can be seen. ``ID`` always answers
  normally once the APB side is out of reset.
* The first access after the core reset. While the core's memories are
  cleared its registers already answer, once the APB side's copy shows the
  core out of reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two records update one cell while the first is still in flight
     - the same sums as applying them one after the other
   * - marker accepted at the same edge as a record's last beat
     - the record belongs to the closed tile
   * - marker presented in the cycle after a record's last beat
     - the record belongs to the closed tile
   * - marker presented while a record is part way in
     - the record belongs to the next tile, ``pix_tready`` is low until the
       marker is accepted
   * - second marker during a drain
     - waits (``tile_end_ready`` low) until the first tile's last beat is taken
   * - records during a drain
     - accepted until the front end is full, then held; they join the next tile
   * - ``bev_tready`` low during a drain
     - the drain waits, nothing is lost
   * - ``SHIFT`` written during a drain
     - applies from the next marker
   * - ``CLIPPED`` read during a drain
     - the bytes of the beats taken at edges before the read's sampling edge
       S (see Reading a core register)
   * - marker accepted at edge M and ``CLIPPED`` read sampled at edge S
     - M < S: the count of the new tile, 0 until its first beat is taken.
       M >= S: the bytes of the previous tile's beats taken before S, which
       is its whole count when its last beat was taken before S, and 0 if
       no tile has drained since the core reset
   * - ``bev_tready`` low on a beat at full scale
     - the beat counts once, at the edge at which it is taken
   * - last beat of tile A taken at edge L and ``LAST_CLIPPED`` read sampled
       at edge S (release 1.3)
     - S <= L+1: the count held before A's last beat. S >= L+2: A's whole
       count, until the edge after the next tile's last beat
   * - marker B accepted at edge L+1, right after tile A's last beat, and
       both counts read sampled from L+2 up to the edge after B's last beat
       (release 1.3)
     - ``LAST_CLIPPED`` returns A's whole count and ``CLIPPED`` B's running
       count
   * - write to ``LAST_CLIPPED`` (release 1.3)
     - no effect, ends without ``apb_pslverr``
   * - ``STATUS`` bit set and cleared in the same core cycle
     - stays set
   * - core reset during a drain
     - the east stream ends without ``bev_tlast`` and the cut tile's count
       is lost (``CLIPPED`` and, in release 1.3, ``LAST_CLIPPED`` read 0 once
       the core is out of reset); see Resets
   * - APB access around either reset
     - see Resets

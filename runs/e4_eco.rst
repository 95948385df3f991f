E4: the release 1.1 ECO on release 1.0's database
=================================================

**Run E4 left 650 nets open, so its timing figures below do not count.** Its
route stage marked the ECO's nets for the incremental global router, which
gave the new nets no guides, and the detailed router routed every net with
guides to 0 violations and left the others without a wire, with no message.
The sign-off's routing check found it::

    FAIL  routing      5 of 6 items passed, 357 s
            fail opens: 650 of 64914 signal nets open: clip_net29 (clip_90925/B on M1 at 155.601 127.575 um does not reach clip_91009/A), ...

Among them are the new clock leaf net and the nets of the three hold
buffers. The stage now routes the block globally and in detail afresh, and
``clip::require_routes`` stops it when a net of two pins or more has no
guides before the detailed route or no wire after it. On E4's routed
database that check fails with ``clip route: 650 nets without wires``. Runs
E5 to E8 (run record E5 to E8) follow.

Run E4 was the ECO of release 1.1 as make built it at the time. The clean clone of run
R9 (commit 12610c3, ``make gds views THREADS=12``, release 1.0's database
equal to R8's) was advanced to commit 24ddc8c, which changes none of
release 1.0's stage inputs, so make kept R9's database, and ran ``make
eco-clip eco-clip-views THREADS=12`` (repair at 4 threads).

Cones and placement
-------------------

The random simulation of both netlists found 25 registers whose next state
changed (``u_apb.core_rdata_q[15:0]``, ``prdata_q[1:0]``, ``pready_q``,
``pslverr_q``, ``pending_q`` and ``request_wdata_q[3:0]``), and the stage
names the other six request registers, 31 in all::

    changed registers: 31, new registers: 14
    cone gates: 631, leaves: 238
    swept gates: 106
    clock: new leaf buffer clip_clock_leaf (BUFx8_ASAP7_75t_SL) beside clock_leaf11620 on clock_free10690
    scan: 14 registers after u_drain.g_entry\[4\].entry_q\[113\]_reg, before u_drain.g_entry\[4\].entry_q\[112\]_reg, enable net10471
    fill cells removed: 28572

Legalisation moved the 646 new cells by 4.3 um at most, with every start
cell locked. The picture ``runs/eco.png`` shows the new cells in red: the
count and its adder beside the egress register at the east end of the north
band, the read multiplexer and request decode at the APB registers in the
middle of the north edge, and the wires' buffers between them.

Repair
------

Shift hold repair added three buffers (-3.41 ps on four endpoints to +5.21
ps). In func the new logic made setup -9.69 ps before repair (48 endpoints,
the new nets timed without wire). Repair took it to +11.49 ps with 74
threshold swaps, 16 pin swaps and one cloned gate. Eight start cells had
been given a wider master of the same footprint, which the placement check
then found overlapping (DPL-0033 on the first try). They get their own
master back, and setup stood at +10.45 ps.

Routing
-------

After runs E1 to E3 (run record E1 to E3) the stage routes every
signal wire again from its guides: 63,735 of 64,914 signal nets. The
router's passes found 20,269, 3,038, 2,209, 106, 8, 1, 1 and 0 violations,
19 minutes at 12 threads, and the slice check passed (4,400 of 4,400).

::

    eco clip func after repair: setup 10.45 ps TNS 0.00 ps (0 endpoints), hold 4.11 ps
    eco clip func after route: setup -33.63 ps TNS -211.51 ps (11 endpoints), hold 5.55 ps

Six of the eleven endpoints are on ``tile_end_valid``: the port's buffer
chain now drives the clear of the new count as well, and its net carries
24.2 fF and 107 ps of slew into the marker's AND2x4 (``u_drain.shift_q[4]``,
-33.63 ps, and ``pending_q``). Repair had timed that new load without its
wire. The other five are ``u_select.sort_q[336..343]`` (-20.5 ps at worst),
paths that the ECO does not touch, moved by the new routing.

Threshold swap
--------------

The swap stage gave 46 cells on the 12 endpoints under 5 ps their SLVT
twin (17 LVT and 29 RVT, among them the scan register ``shift_q[4]``), with
no wire moving::

    vt pass 1: 12 endpoints under 5.0 ps, 46 cells swapped; setup 6.02 ps, hold 5.39 ps
    vt wires unchanged: extraction identical to the ECO stage's apart from its date and the masters named
    vt shift: 0 hold endpoints under 4.0 ps, 0 swaps undone

Each corner and mode in a session of its own:

=======  ===========  ===========  ===========  ===========
Mode     Setup SS     Hold SS      Hold TT      Hold FF
=======  ===========  ===========  ===========  ===========
func     +5.68 ps     +16.57 ps    +11.76 ps    +5.00 ps
shift    +500.99 ps   +6.58 ps     +5.18 ps     +4.90 ps
=======  ===========  ===========  ===========  ===========

The final database adds 650 cells to release 1.0's: 631 cone gates, 14
registers, the leaf buffer, three hold buffers and one cloned gate.

What would do better
--------------------

- A buffer of the ECO's own beside each port buffer that a cone reads would
  keep the new wire off the port's timed net. It was started on a copy and
  stopped once the swap had closed the miss.
- Repair on estimated wires of the new nets, or a setup margin that covers
  the reroute, would leave less to the swap.
- Routing only the touched nets would keep the other paths as they were.

SP1 to SP4: routing the spare cells of release 1.2
==================================================

Release 1.2 adds 575 spare cells in 43 modules to release 1.1's final
database (the plan, Spare cells). Each module's tie net must be routed. A
metal-only change will have to route a few nets with every other wire held,
so release 1.2 was meant to be routed that way too: only the 43 tie nets,
and the held nets that lie over new cells with M2 shapes of their own. Runs
SP1 to SP3 tried it three ways on the placed database
(``build/lse_spare/1_place.odb``, made by ``eco/spare/place.py`` from R11's
release 1.1 database) and failed. Run SP4 routes the whole block again, as
release 1.1 does, and is release 1.2's route.

All three attempts take the held-net route of release 1.1's study (run E9,
``eco/clip/held/``): ``prepare.tcl`` takes the nets off and routes them
globally, ``route.py`` reads the DEF into a scratch session, makes every
other signal net special with its wire as special shapes, and routes the
nets in detail. Unlike E9, the routed wires are not spliced into the DEF:
``eco/spare/wires.py`` copies them into the placed database (the copy was
checked on 306 nets, whose wire encodings came back identical), so that the
database keeps its layer resistances, supply rules, dont_touch marks and
the clock trunk's rule. ``eco/spare/replay.py`` then runs the router's
checker (``drt::check_drc``) over the whole block with every wire regular,
as the sign-off's routing check does. The bare checker reports 338 markers
on release 1.1's own database, which the sign-off leaves out as false
markers at its tiles' edges, so only the markers that name a routed net or
a spare cell are counted. ``make eco-spare-held SPARE_HELD_MODE=...`` runs
each attempt (``eco/spare/rounds.py``).

SP1: the named held nets routed in the next round
-------------------------------------------------

Scripts of the working tree before commit 6222cd9, four threads a session.
The placement of that tree put scan flops and clock gates over held M2 wires
at a cost of 6 um of distance for each wire (never under a clock wire), so
105 held nets lay over their M2 shapes and were routed again with the 43
tie nets. As in E9, the held nets that a round's markers name are routed in
the next round. The committed placement looks for clear room first (SP2),
so ``make eco-spare-held SPARE_HELD_MODE=named`` runs SP1's rounds on SP2's
placement.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's own violations
     - Checker markers at routed nets or spare cells
     - Held nets named
   * - 1
     - 148
     - 0 (270 s)
     - 56: 32 corner spacing, 12 end-of-line keep-out, 3 end-of-line
       spacing, 1 metal spacing, 8 shorts
     - 43
   * - 2
     - 191
     - 5 (360 s)
     - 54: 38 corner spacing, 12 end-of-line keep-out, 3 end-of-line
       spacing, 1 metal spacing
     - 39

Two causes showed in the markers::

    violation type: Short
        srcs: net:_05289_ net:spare_lane_11_low
        bbox = (197.9230, 49.4820) - (198.2750, 49.5000) on Layer M2
    violation type: Corner Spacing
        srcs: net:_09821_ net:_29039_
        bbox = (20.5740, 76.5460) - (20.5920, 76.5490) on Layer M3

- The eight shorts lie between held M2 wires and M2 pins of new cells.
  ``XNOR2x1`` has M2 and V1 pin shapes, like the scan flop and the clock
  gate, and the placement had let held M2 wires pass over it. The
  placement now finds such cells from the library (``uses_m2`` in
  ``place.py``) and keeps them clear of held M2 wherever the window has
  room.
- Every other marker lies between a routed net and a held one, by the
  corner and end-of-line rules. The router in the scratch session reports
  none of them (0 violations in round 1): with the held nets special it
  applies shorts and spacing to their shapes but not the corner and
  end-of-line rules of the technology LEF. The same gap gave E10 its 275
  routing markers. Routing a named held net again moves its markers to its
  new neighbours, so the count stays where it was (56, then 54), and the
  run was stopped after round 2.

SP2: markers as obstructions
----------------------------

Commit 6222cd9 (placement, rounds and replay) with the scratch session's
obstructions (``HELD_BLOCKS`` in ``route.py``, committed later), four
threads. The placement kept the scan flop, clock gate
and XNOR2 clear of held M2 where the window had room and otherwise priced a
crossing at 6 um (clock wires excluded), so 99 held nets were routed with
the tie nets. The set of routed nets stays fixed, and each marker's box,
widened by 0.06 um, becomes an obstruction on its layer in every later
scratch session, so that the router keeps away from the place where it
broke a rule that it does not see.

.. list-table::
   :header-rows: 1

   * - Round
     - Obstructions
     - Router's own violations
     - Checker markers at routed nets or spare cells
   * - 1
     - 0
     - 1 (477 s)
     - 42: 30 corner spacing, 9 end-of-line keep-out, 2 end-of-line
       spacing, 1 short
   * - 2
     - 42
     - 25 (943 s), 13 of them shorts with the obstructions
     - 21

The markers halve, but the router's own violations rise, because a marker
lies next to the pin that the routed net must reach and its obstruction
covers the pin's access::

    violation type: Short
        srcs: obstruction: net:_06472_
        bbox = (141.9790, 8.7840) - (142.0160, 8.8020) on Layer M2

Round 3 was stopped in its detailed route: obstructions on access points
cannot be routed around, so later rounds can only add such violations.

SP3: held nets left regular
---------------------------

The scratch session of SP2's round 1 (same DEF, guides and 142 nets) with
the held nets left as regular nets with their wires (``HELD_REGULAR=1``),
so that the router applies every rule between them and the routed nets,
three threads. Its first pass over the block found the whole block's
wires: 357 violations at 30% of the pass, 838 from 80% on, against 1 in
SP2's round 1. With every net regular, the router takes up any net in a
worker with a violation, held nets across the block included, which is the
whole-block route by another name. It was stopped at 90% of the first pass,
after 15 minutes.

SP4: the whole block routed again
---------------------------------

Three attempts failed, so release 1.2 is routed as release 1.1 is:
``eco/spare/route_block.tcl`` calls release 1.1's route procedure
(``clip::route`` in ``eco/clip/lib.tcl``). The 43 tie nets and the 94 held
nets over new M2 cells get guides of their own, every other net keeps
release 1.1's guides, and every signal wire is routed again in detail.

The first run of it, SP4, placed the plan as it then stood (43 modules, 575
cells, three west modules at x 29.62 um) and routed it with six threads
beside other runs:

- ``clip route: wires destroyed on 64677 of 64876 signal nets``, then 14,404
  violations after the first pass, 0 after the seventh, in a 2,909 s
  session. After the route, setup +2.53 ps and hold +4.57 ps (the route
  session's own timing).
- The threshold swap of releases 1.0 and 1.1 then swapped 31 cells on the
  ``bev_tready`` paths into the egress registers.
- ``signoff run signoff/lse_spare.toml`` (no release bars) on the result:
  ``SIGNOFF FAIL lse_spare (not signed off): 28 passed; failed: frozen,
  record``, with setup +2.495 ps at SS on ``bev_tready`` to
  ``u_drain.bev_tdata_q[5]``, hold +4.572 ps at FF and 73.13 mW. Frozen
  failed on the netlist, 31 changes, all cells of the swap (``_88429_ (was
  OR3x1_ASAP7_75t_R ..., is OR3x1_ASAP7_75t_SL ...)``), and on an exception
  for fill cells that matched no change, since the check does not count
  fill. Record failed for want of a row.
- The spare cell check failed on one item, ``reach xnor2: 33.5 um at
  (54.92, 63.54), limit 32 um``: the west band's rows run to the macro row
  at x 54.92 um, and the XNOR2 of a west module, which keeps clear of held
  M2 wires, landed far enough from its point to leave the band's east edge
  out of reach.

What followed: release 1.2 takes no threshold swap, since the frozen
netlist keeps every start cell's master (the route stage's database goes to
the final stage as it is); the fill exception went; the goals count 614
cells added (the check counts no fill) and at most the block's 64,879
signal nets rerouted; and the plan got six west modules. ``signoff run
signoff/lse_spare.toml --record`` on SP4's database wrote release 1.2's row
of ``runs/signoff.csv`` (setup +2.495 ps, hold +4.572 ps, 73.13 mW, 484,456
um of wire), against which the release run is held within 2%.

Release 1.2 as built in run R12 (run record R12), with the plan
of 46 modules:

.. list-table::
   :header-rows: 1

   * - Figure
     - SP4 (575 cells, swap)
     - R12 (614 cells, no swap)
   * - Fill cells taken out, placed again
     - 3,196, not counted
     - 3,399, 521
   * - Held nets over new M2 cells (new guides)
     - 94
     - 95
   * - Route session
     - 2,909 s at 6 threads
     - 1,949 s at 12 threads, 0 violations
   * - Setup at SS, ``func`` (``flow/eco_check.tcl``)
     - +2.50 ps
     - +3.21 ps
   * - Hold at FF, ``func`` and ``shift``
     - +4.57 ps
     - +5.29 ps

Against release 1.1 (+6.64 ps and +3.72 ps), setup is 3.4 ps lower and hold
1.6 ps higher. Every signal wire was routed again, so both move as they did
between releases 1.0 and 1.1. The worst setup path in both SP4 and R12 is
``bev_tready`` into the egress registers, the input budget path that also
led release 1.1 after its route (E9: +5.35 ps), and the hold modules stand
among those registers, where their 28 cells took sites that fill had held.

Not done: a metal-only route is still unproven on this block. Routing the
changed nets in the flow's own database failed in E1 to E3 and E5, and the
scratch session fails as above. The next thing to try would be a scratch
session in which only the held nets within a few um of the changed nets
stay regular, so that the router applies every rule near them and holds
the rest of the block as special; it was not run.

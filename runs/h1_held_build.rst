H1 to H9: building and routing release 1.3's metal change
==========================================================

Release 1.3 adds ``LAST_CLIPPED`` to release 1.2's final database from its
spare cells (the plan, Spares taken by release 1.3). Every run here starts
from R12's release 1.2 database (``build/lse_spare/6_final.odb``) in a
development build folder, with the patch stage's database
(``eco/held/patch.py``) as its input.

H1: the first build of the change
---------------------------------

Commit 92b1523: 66 spares, the copy flops in the hold modules at the count
under two clock gates (one through a spare buffer, as design review V11
asked), spliced into the chain after ``clipped_q[4]``, and the read path as
the spare plan drew it, an AOI22 and an inverter for each bit that put the
copy in place of the sum bit where the read multiplexer takes it. The
whole block was routed again (``HELD_ROUTE_MODE=block``, six threads,
2,806 s, 0 violations). The route session's timing::

    eco held func after route (block): setup -216.07 ps TNS -1818.54 ps (25 endpoints), hold 5.30 ps
    eco held func after route (block): max slew violators 66, max capacitance violators 0

The worst path was ``CLIPPED``'s own path into the read data::

    clip_88639/Y (AND2x2)            33.33 fF  266.85 ps slew  158.47 ps
    spare_read_00_aoi22_3/Y (AOI22x1)                            67.84 ps
    spare_read_00_inv_0/Y (INVx1)                                 90.66 ps
    ...
    u_apb.core_rdata_q[8]_reg/D                                 -216.07 ps slack

The same path had +39.4 ps in release 1.2. The AOI22 multiplexers stand
beside the register file, 40 to 60 um west of the read multiplexer's gates
and 50 to 90 um from the sum's drivers, so each sum net grew by that detour
and its path gained two gates. The word 6 select, one NAND2 and one
inverter each on 14 pins, took 230 ps of the 888 ps crossing into
``core_rdata_q`` as well, and its 14 AOI22 inputs made up most of the slew
misses.

What followed (commit 48b52da): the read no longer passes through the
multiplexer's data path at all. A read of word 6 loads ``core_rdata_q``
through its scan inputs. Each copy flop sits in the chain just before its
``core_rdata_q`` bit, an inverter takes its QN to that bit's scan input,
and the bit's scan enable is ``scan_en`` or a core read of word 6. The sum
reaches the copy through a tap buffer or inverter at its driver, so the
count's path gains one input pin. A first try of that scheme kept the copy
flops in the hold modules, and an estimate at global route showed the
chain hops into them missing hold by 57 ps at FF (the count's leaf is 96 ps
later at SS than the register file's) and their QN wires of 150 um at up to
518 ps of slew, so the copy flops moved to the clock modules ``top_03`` to
``top_06`` beside the register file, each module's clock gate on its
nearest ungated core clock leaf. On that patch the sign-off's equiv and
frozen checks passed before routing; a first choice of leaf for
``top_03``'s gate, the leaf of ``u_norm``, failed equiv on the two copy
flops under it, because that leaf lies behind ``u_norm``'s own clock gate,
and the patch now walks each leaf up to the clock port through buffers
only.

H2: the router's incremental route
----------------------------------

``HELD_ROUTE_MODE=incremental``: a global route of the block in the
session, ``global_route -start_incremental``, every pin of each touched
net reconnected so that the router marks it, the touched nets' wires
destroyed, ``global_route -end_incremental``, ``detailed_route``. Two early
tries stopped on DRT-0222 (``Pin spare_read_00_tie_0/L is not visited by
any guide``): the read modules' tie nets keep only their driver once their
inverters are used, and the stage now clears their guides. On the final
patch, six threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - pin access, first pass, second pass
     - 5 min, 500 violations after 8 min, 174 after 6 min
   * - stop
     - DRT-1231 on four pins far from the change:
       ``u_geometry.row_q[10]_reg/SI``, ``u_geometry.upd_feature[107]_reg/SE``,
       ``g_lane[2].u_lane.fwd_near_q[28]_reg/D`` and
       ``g_lane[2].u_lane.fwd_far_q[1]_reg/D``
   * - the named nets' wires destroyed, detailed route again in the session
     - 20,716 violations after the first pass, every net of the block taken
       up; stopped

The same four pins stopped the route on H1's patch too. Run in the same
session, the retry becomes a whole-block route, so the loop went on in
fresh sessions, each starting from the patch with the nets named so far
destroyed up front (``HELD_ROUTE_EXTRA``):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Passes
     - End
   * - 2
     - 119 (the four named nets added)
     - 573, 182
     - DRT-1231 on ``g_lane[2].u_lane.fwd_near_q[33]_reg/D`` and
       ``fwd_far_q[2]_reg/D``
   * - 3
     - 121
     - 574, 182
     - DRT-1231 on ``g_lane[2].u_lane.fwd_near_q[34]_reg/D``
   * - 4
     - 245 (every net into a D pin of lane 2's ``fwd_near_q`` and
       ``fwd_far_q`` added)
     - 839, 183, 162, 4, 0 (20 min)
     - signal 11 in ``odb::dbWireEncoder::newPath`` as the router wrote its
       wires back, as in run E5

The lane 2 pins lose their access points one after another as their
neighbours are taken up, and the last round, clean in the router, crashed
while writing back, so this attempt failed.

H3: the special-net route with padded line ends
-----------------------------------------------

The third untried approach, on H1's patch: run record H3.
The checker's markers at routed nets fell from 13 to 4 in four rounds but
not to 0.

H4: neighbours destroyed in advance
-----------------------------------

``HELD_ROUTE_MODE=neighbours``: as H2, and before the detailed route the
wires of every net with a pin in a gcell that a touched net's new guides
cross are destroyed too (2,118 nets). First pass 2,480 violations, second
263, then DRT-1231 on the same four pins as H2, which lie outside those
gcells. Stopped at the retry.

H5: the whole block routed again
--------------------------------

``HELD_ROUTE_MODE=block`` on the final patch, eight threads, 2,004 s, 0
violations after the last pass, then the stages to GDS and views and the
own checks:

- route session: setup +2.89 ps at SS, hold +4.08 ps at FF, no slew or
  capacitance miss;
- the spare cell check, its refused copies, reset from X, scan shift
  (9,661 of 9,661 flops; chain 3 now 1,119 flops, still inverting),
  targets, slices, floorplan and views passed;
- the clock slew check failed by 0.05 ps::

      func ss: worst clock slew 60.05 ps at clock_leaf11541/A, limit 60.0 ps

  on the four leaf inputs of ``u_select.list_clk``, a gated branch that
  the change does not touch. The whole-block route had taken up the clock
  nets too (58.80 ps in release 1.2).

``signoff run signoff/lse_held.toml -j 4`` on H5's database (43 min)::

    SIGNOFF FAIL lse_held (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

with setup +2.889 ps at SS (``bev_tready`` to
``u_drain.bev_tdata_q[101]``), hold +4.078 ps at FF (``u_apb.core_up_q``
to the copy flop ``spare_top_04_flop_2``'s scan input), 72.98 mW, IR
1.02% on VDD and 0.96% on VSS, equiv 9,661 of 9,661 registers (the copy
flops paired with ``u_drain.clipped_last_q`` by the check itself), frozen
13 of 13 (V7, M8, V8 and M9 kept; 32,442 nets rerouted), bench 16 of 16,
mutants 30 of 30 and 20 of 20, DRC and LVS clean. Record failed for want
of a row. ``--record`` on the same database wrote release 1.3's rows of
``runs/signoff.csv`` (commit c1302a2), and ``signoff run
signoff/lse_held.toml --release -j 12`` then gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lse_held: 30 passed; not applicable: antenna, rebuilt, levels, faults

H6 to H8: the clock slew miss
-----------------------------

- H6 kept the wires of the 2,475 clock nets that the change leaves alone
  in the block route. The router reached 0 violations and then crashed in
  its write-back (signal 11 in ``dbWireEncoder::newPath``), as H2's last
  round did.
- H7 asked the global router for M4 to M7 on clock nets, with no
  constraints loaded; it routed exactly as H5 (20,753 and 3,260
  violations after the first two passes) and was stopped.
- H8 did the same with ``constraints/func.sdc`` loaded: 20,752, 3,260,
  2,200, 79, then 0 violations in 1,742 s at ten threads, setup +2.89 ps
  and hold +4.08 ps in the route session, and the clock slew check gave the
  same 60.05 ps at ``clock_leaf11541/A``. The clock layers had no effect on
  this net.

H9: double spacing on the one net
---------------------------------

``u_select.list_clk`` had 10.9 fF of wire in H5's extraction, 7.0 fF of it
coupling to its neighbours, and its ICGx4 drives nine leaf buffers. The
route stage (commit ffb8bb2) gives that net a non-default rule of double
spacing before the whole-block route. On H5's patch, eight threads:

- 20,757, 3,379 and 2,371 violations after the first three passes, 0 after
  the last, in 3,879 s (27 GB of memory, against 13 GB for H5);
- route session: setup +3.92 ps at SS, hold +4.52 ps at FF, no slew or
  capacitance miss;
- clock slew check: 54.68 ps at SS in both modes, at
  ``clock_branch11296/A``, 43.74 ps at TT and 39.34 ps at FF, every tree pin
  within 60 ps;
- every other own check passed as on H5 (spare cell check and its refused
  copies, reset from X, scan shift, targets, slices, floorplan, views).

H9's database replaces H5's as release 1.3's: ``--record`` wrote its rows of
``runs/signoff.csv`` (commit f23f3ef), ``held_clock_slew`` left
``signoff/pending``, and ``signoff run signoff/lse_held.toml --release -j
12`` gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lse_held: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +3.924 ps at SS (``bev_tready`` to ``u_drain.bev_tdata_q[59]``),
hold +4.519 ps at FF (``u_apb.core_up_q`` to ``spare_top_04_flop_2``'s scan
input), 72.98 mW, IR 1.02% on VDD, port skew 26.0 ps at SS, 32,393 nets
rerouted, and mutants 29 of 30: the survivor is the room mutant
(``u_drain.reserved_q[0]`` held at 1 in the room compare), which ``make
check-mutant-room`` proves equivalent, as in releases 1.1 and 1.2. The
scan capture check passed on H9 with the patch stage's map (9,661
registers, captures 0 to 4), and so did the other nine own checks.

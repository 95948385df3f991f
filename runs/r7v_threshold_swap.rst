R7V: threshold swap on R7's routed database
===========================================

R7 closed every sign-off check but setup at SS: -8.75 ps on 11 endpoints,
TNS -28.3 ps, lane 15 ``far_select_q`` into ``fwd_near_q[51]``. Three
attempts to close it by repair had failed (R5E, R7, a second ECO pass that
stopped with RSZ-0074; runs R5E and R7 records): each repair reached a
positive slack on extracted wires, and routing the block again took 11 to
15 ps of it back.

Diagnosis
---------

The failing paths were read in a session that loads R7's ``5_eco.odb`` and
its SPEF at SS alone, as the sign-off does (-8.75 ps, the same figure). The
data path of the worst one is SLVT from the first gate on: a BUFx6f, an OA22
and an OA211, sixteen MAJx2 and AO22 cells of the ripple adder, OA21, AND2,
then one RVT AO32x1 and an XNOR2x2 that drives the capture register 16 fF
away. The cells not yet SLVT were the launching and capturing scan registers
(``SDFHx1``, LVT: 66 ps clock to output, 37 ps setup at SS) and a few RVT
gates on the other ten paths. Sizing or buffering any of them needs the
block routed again, which is what lost the slack in R5E and R7.

The kit's three flavours of a cell share the outline, every pin shape and
every routing obstruction; the LEF macros differ only in the implant layer
of the obstruction (``LVTN`` or ``SLVTN``, ``LVTP`` or ``SLVTP``). A swap of
flavour therefore moves no wire. The SLVT share was 15.6% of the 32%
allowed.

Fix
---

A stage after the ECO (``flow/eco_vt.tcl``, ``flow/eco_vt_shift.tcl``,
``flow/eco_vt_lib.tcl``; make target ``vt``, database ``5_vt.odb``):

- func session, SS and FF loaded with the ECO stage's SPEF: every cell on
  the worst path to each endpoint under 5 ps of setup slack takes its SLVT
  twin, clock tree cells and clock gates excepted, when the twin's outline,
  pins and routing obstructions equal the cell's (compared in the database,
  not assumed). A swap that takes worst hold under the floor (4 ps, or the
  figure before where lower) is undone. Passes repeat until no cell is
  left to swap.
- the new database is extracted again and its SPEF must equal the ECO
  stage's apart from the date and the master named on each connection;
  otherwise the stage stops.
- shift session: a swapped register that starts or ends a shift hold path
  under 4 ps goes back to its old flavour.
- the slice check and the six corner and mode sessions then run on
  ``5_vt.odb``, and the final stage reads it.

Each guard was seen to act on a copy: with the func floor raised to 6 ps
every one of the 57 swaps was undone (setup stayed -8.75 ps); with the shift
floor at 20 ps 14 of the 16 swapped scan registers went back; the SPEF
comparison failed on a truncated SPEF.

Result
------

Run R7V: R7's clone, advanced to a5a153c (the stage's first commit), ran
``make vt THREADS=12``, ``make gds THREADS=12`` and ``signoff run
signoff/lse.toml -j 12 --record``; the content stamps kept synthesis to the
ECO stage as R7 built them. The stage took 136 s for the func session.

.. code-block:: text

   eco vt func before: setup -8.75 ps TNS -28.34 ps (11 endpoints), hold 5.21 ps
   vt pass 1: 16 endpoints under 5.0 ps, 57 cells swapped; setup 7.40 ps, hold 5.21 ps
   vt pass 2: 0 endpoints under 5.0 ps, 0 cells swapped; setup 7.40 ps, hold 5.21 ps
   vt wires unchanged: extraction identical to the ECO stage's apart from its date and the masters named
   vt shift: 0 hold endpoints under 4.0 ps, 0 swaps undone
   eco check func SS: setup 7.40 ps, hold 15.73 ps
   eco check func TT: setup 96.66 ps, hold 11.38 ps
   eco check func FF: setup 133.20 ps, hold 5.21 ps
   eco check shift SS: setup 474.65 ps, hold 8.15 ps
   eco check shift TT: setup 606.43 ps, hold 6.49 ps
   eco check shift FF: setup 677.90 ps, hold 5.21 ps
   slices: 4400 of 4400 registers inside their slices, 0 outside

The 57 cells: 20 scan registers (``SDFHx1`` LVT; 8 ``fwd_near_q`` and one
``far_select_q`` of lanes 9 and 15, 6 ``u_select.sort_q``, 4
``u_geometry``, one ``u_ingress``), 33 RVT gates and buffers (7 OA222x2, 6
OAI21x1, 5 AO21x1, 3 AND3x1, 2 MAJx2, 2 AO32x1 and eight single others) and
4 LVT buffers and gates. The SLVT register has 21 ps of setup at SS where the LVT one has
37 ps, which alone is most of the gain on the capture side. Hold did not
move in any corner or mode, since none of the swapped cells is on a path
within 4 ps of its hold limit.

The worst setup path afterwards is in ``u_geometry`` (``ray_q[57]`` into
``row_q[15]``, +7.40 ps), then ``u_select`` (+8.03 ps).

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +7.40 ps at SS (``u_geometry.ray_q[57]`` into ``row_q[15]``),
+96.7 ps at TT, +133.2 ps at FF; hold func +15.7/+11.4/+5.2 ps and shift
+8.2/+6.5/+5.2 ps at SS/TT/FF; clock slew 24.9 ps at TT over 9,628 clock
pins; port register skew 24.3/17.0/13.8 ps at SS/TT/FF against 44.4 ps;
power 73.24 mW; 51,076 timed endpoints. The
``--record`` run wrote ``runs/signoff.csv`` from these figures; the closing
run R8 is compared with it.

Own checks
----------

The project's checks of ``make signoff`` were run one by one on R7V's
final database and views (``make views`` and each ``check-*`` target), all
passing:

.. code-block:: text

   xreset rtl: PASS
   xreset netlist: PASS
   scan_shift: PASS (simulation 19.6 s, total 30.0 s)
   scan_capture: PASS (simulation 696.3 s, total 717.2 s)
   func ss: worst clock slew 59.09 ps at clock_leaf11544/A, limit 60.0 ps
   shift ff: worst clock slew 40.25 ps at clock_branch11296/A, limit 60.0 ps
   PASS  utilization  53.34% (8848 cells + 144 taps + 11236 macros in 37923 um2) limit 52 to 56%
   PASS  SLVT share   15.71% (9904 of 63028 cells)                 limit at most 32%
   PASS  aspect       2.0000 (284.040 x 142.020 um die)            limit 2 within 1%
   slices: 4400 of 4400 registers inside their slices, 0 outside
   check_floorplan: 0 misses
   check_views: PASS (layout, liberty, netlist, sdc)

The SLVT share rose from 15.62% to 15.71% (57 cells). The hand-off
constraints read back on the views give the new worst slacks (setup +7.40
ps, hold +15.73 ps in func at SS).

Second pass of the ECO stage
----------------------------

The ECO stage was run a second time on R7V's ``5_vt.odb`` in a copy of the
build (``ECO_INPUT`` set, 3 to 12 threads). Its shift session found nothing
to repair (hold +5.21 ps, 0 changes); the func session stopped in setup
repair, which it starts for the eight endpoints under its 12 ps margin:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_geometry.ray_q\[57\]_reg/QN' and net '_08059_' at grid (31635, 62985):
   found route to 1 pins, expected 5

Copies of the func session then tried:

- a full ``global_route`` before the incremental one: it routed 0 um and
  setup repair stopped with the same error on the same net;
- setup repair without buffering after the error: the same error, since
  sizing also rebuilds the net's tree from its routes;
- every signal net's guides cleared and wires destroyed, then a full
  ``global_route`` (587,052 um): setup repair ran (RSZ-0075 warnings only,
  as in the first pass), reached +11.65 ps with one buffer and five cells
  resized, and the stage routed the block (0 violations, 1,235 s at 12
  threads) and wrote its database.

So the global router took the ECO's detailed wires as the nets' routes,
and the resizer could not build a tree from them. ``flow/eco.tcl`` now
takes the third way whenever ``ECO_INPUT`` names its input (b19dc13,
after the release; the branch is not taken in ``make``, whose ECO reads
``4_route.odb``). The committed scripts were then run as the second pass on
R8's ``5_vt.odb`` (``ECO_INPUT`` set, 12 threads: ``flow/eco_shift.tcl``,
``flow/eco.tcl``, then ``flow/slices.py --check``) and gave the same
figures as the copy: setup +11.65 ps after repair, one buffer and five
cells resized, 0 violations after 1,213 s, and on its database:

.. code-block:: text

   slices: 4400 of 4400 registers inside their slices, 0 outside

The second pass's own timing after its reroute was -19.63 ps at SS (TNS
-69.6 ps, 9 endpoints) with hold +1.65 ps: routing the block globally
afresh and then in detail costs more than the first pass's reroute from the
routed stage's guides. The threshold swap on that database
(``VT_INPUT``) swapped 34 more cells and took setup to +5.10 ps, hold
unchanged at +1.65 ps. That database went no further and is not signed off.

What this run is not
--------------------

R7V is R7's build continued by two stages, not a clean build: the closing
run from a clean clone is R8.

Runs
====

Every run that reached a stage, newest last. Slack is setup at SS (0.63 V,
100 C) in ``func`` with 5% derate and 27 ps uncertainty, hold at FF. Before
the clock tree the clocks are ideal and wires are estimated from placement.
Utilization counts standard cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1
     - d0cdd3c
     - synthesis
     - +25.5 (no wire)
     - 0
     - -14 (no wire)
     -
     -
     - 54,337 cells, 18,096 um2
   * - P1
     - 4db7f4c
     - placement, core 262 x 131
     - -47.2
     - not kept
     - 2,101 hold buffers
     - 0
     -
     - 60,031 cells, 57%
   * - P2
     - d9a3df3
     - placement, core 262 x 131
     - -39.2
     - -1,211
     - +5.0, 92 hold buffers
     - 0
     -
     - 58,124 cells, 19,506 um2, 57%
   * - C1
     - 35683d7
     - clock tree on the P1 database
     - -87.0
     - -15,627
     - -6.7, 4,871 hold buffers
     - stopped
     -
     - 20,455 um2, 60%
   * - P4
     - 4b0f452
     - placement, core 262 x 131
     - -122.3
     - -909.5
     - +5.0, 100 hold buffers
     - 0
     -
     - 54,893 cells, 19,294 um2, 56%
   * - P5
     - 4b0f452
     - placement, core 274 x 137
     - -108.3
     - -715.1
     - +5.0, 128 hold buffers
     - 0
     -
     - 55,178 cells, 19,328 um2, 52%
   * - P6
     - a3f7aa8
     - placement, core 274 x 137
     - -1.6
     - -3.5
     - +5.0, 136 hold buffers
     - 0
     -
     - 57,833 cells, 19,625 um2, 52%
   * - C2
     - 46c8975
     - clock tree on the P4 database, balanced
     - -124
     - -2,298
     - 6,386 hold buffers
     - 0
     -
     - 1,038 pad buffers
   * - C3
     - 7de35e3
     - clock tree on the P4 database, chains stitched by leaf
     - -122.5
     - -1,875
     - 1,950 hold buffers
     -
     -
     - 5,569 cells added in the stage
   * - R1
     - a3f7aa8
     - detailed routing on the P6 database, tree of C1
     - -22.4 after the tree
     - -1,172
     - -6.1, 5,664 hold buffers
     - 0
     - 431 after iteration 40, stopped at fill
     - 20,506 um2, 55% after the tree
   * - R2
     - 6f4bf39
     - detailed routing, scripts of C2 and C3 on a new placement
     - +0.07 placed, -31.1 after the tree
     - 0 placed, -2,316 after the tree
     - +5.0 placed, +0.8 after the tree, 1,804 hold buffers
     - 0
     - about 430 after iteration 40, stopped at fill
     - 58,021 cells placed, 53%, 20,376 um2 and 54% after the tree

   * - R3
     - 5db69ee
     - final layout and full sign-off, on the R2 tree
     - -69.9 at global route, -32.8 after repair there, -25.0 extracted
     - -13,347, -958, -278.9
     - +1.38 at global route, -1.24 extracted
     - 0
     - 103 after iteration 40, 100 on the double-width trunk
     - 20,428 um2, 55%, 506,642 fillers
   * - B1
     - (trial)
     - clock tree on the R2 placement, forwarding skew
     - -30.4
     - -1,543
     - 1,798 hold buffers
     -
     -
     -
   * - B3
     - (trial)
     - clock tree, forwarding lead 50 ps
     - -26.3
     - -1,761
     - 1,812 hold buffers
     -
     -
     -
   * - B4
     - 5db69ee
     - clock tree with skew scheduling, global route
     - -16.6 after the tree, -10.2 at global route
     - -718, -296
     - +1.44, 1,838 hold buffers
     - 0
     -
     - 54%
   * - B5
     - e725ab1
     - clock tree with the M3 clock estimate, global route
     - -31.4 after the tree, -22.1 at global route
     - -2,711, -1,384
     - +3.0, 2,400 hold buffers, 81 shift hold buffers
     - 0
     -
     - 55%

   * - R4
     - b8e719a
     - placement, arrays mapped to flops in synthesis, stopped
     - -121.8
     - -3,094
     - +5.2
     -
     -
     -
   * - R5
     - c720a69
     - make signoff from a clean clone, to GDS and the full sign-off run
     - -21.2 at global route, -12.7 extracted, -10.2 at sign-off
     - -1,047, -129.6, -40
     - +1.0 at FF; shift -33.2 at SS
     - 0
     - 0 after the seventh pass
     - 64,921 cells, 20,489 um2, 54.7%
   * - R5E
     - 332c045
     - post-route ECO on the R5 routed database, whole block routed again
     - -10.2 before, -7.2 after (8 endpoints)
     - -40, -39.1
     - func +2.9 at FF; shift +2.9 at FF, +8.8 at SS
     -
     - 0 after the seventh pass
     - 64,982 cells, 20,493 um2, 55%

   * - N1
     - (trial)
     - placement at R5's core, u_select's arrays mapped to flops in synthesis
     - -31.4
     - -209.0
     - +5.1, 141 hold buffers
     -
     -
     - 55,540 cells, 19,653 um2, 52%
   * - N2
     - (trial)
     - placement at R5's core, N1 with the lanes in their own ABC run
     - -1.3
     - -1.3
     - +5.9, 147 hold buffers
     -
     -
     - 56,634 cells, 19,640 um2, 52%
   * - N3
     - c54af21
     - placement at R5's core, u_select's stage registers as packed vectors
     - +0.02
     - 0
     - +5.1, 146 hold buffers
     -
     -
     - 56,348 cells, 19,676 um2, 53%
   * - R6
     - 3f7b924 (trial)
     - tree by location on the frozen outline, detailed route, ECO stopped
       before its route
     - -1.6 placed, -21.5 after the tree, -130.7 at global route, -129.5
       extracted, +4.15 after ECO repair (not routed)
     - -85 after the tree, -7,513 at global route, -6,279 extracted
     - +0.06 at FF; shift -1.75 at SS
     - 0
     - 0 after the eighth pass
     - 20,183 um2 after the tree, 53%
   * - R7
     - 2d0f409 to route, 1150911 for make signoff
     - clean clone to GDS, views and the full sign-off run
     - -0.4 placed, -3.6 after the tree, -19.6 at global route, -14.1
       extracted, +6.5 after ECO repair, -8.7 at sign-off
     - -8.5, -183, -43.6, 0, -28.3
     - +5.2 at FF; shift +5.2 at FF, +8.2 at SS
     - 0
     - 0 after the eighth pass and after the ECO's reroute
     - 63,028 cells, 20,229 um2, 53.3%
   * - R7V
     - a5a153c on R7's clone
     - threshold swap stage on R7's ECO database, final, sign-off with
       ``--record``
     - -8.75 before, +7.40 after 57 SLVT swaps (no wire moved)
     - -28.3, 0
     - +5.2 at FF; shift +5.2 at FF, +8.2 at SS (unchanged)
     - 0
     - 0 (wires unchanged)
     - 63,028 cells, 53.3%
   * - R8
     - fcbdae5
     - one make signoff from a clean clone to GDS, views, the full sign-off
       run and the own checks; then ``--release``
     - -0.4 placed, -3.6 after the tree, -19.6 at global route, -14.1
       extracted, -8.75 after the ECO, +7.40 after the threshold swap and at
       sign-off
     - 0 at sign-off
     - +5.2 at FF; shift +5.2 at FF, +8.2 at SS
     - 0
     - 0 after the eighth pass and after the ECO's reroute
     - 63,028 cells, 20,229 um2, 53.3%
   * - R9
     - 12610c3
     - ``make gds views THREADS=12`` in a clean clone
     - as R8
     - as R8
     - as R8
     - 0
     - 0
     - DEF, netlist and SPEF of ``6_final`` equal R8's apart from dates
   * - E1
     - 25ea106
     - ECO route of 889 nets on R8's database
     - -
     - -
     - -
     - -
     - 434, 210, then DRT-1231
     - 646 new cells, 106 swept
   * - E2
     - 25ea106
     - as E1 with pin access for the whole block
     - -
     - -
     - -
     - -
     - 434, 210, then DRT-1231
     - as E1
   * - E3
     - 25ea106
     - as E1 with only the 889 nets' guides
     - -
     - -
     - -
     - -
     - 487, 215, then DRT-1231
     - as E1
   * - E4
     - 24ddc8c on R9's clone
     - ECO as make built it then: repair with the new nets unwired, whole
       block routed from guides, threshold swap; 650 nets left open
     - +10.45 repaired; route and swap figures void (open nets)
     - void
     - void
     - 0
     - 0 markers, 650 nets open (sign-off routing check)
     - 650 new cells
   * - R10
     - cc7dd04
     - ``make gds views THREADS=12`` in a clean clone (release 1.0 for
       the ECO runs); ``signoff run signoff/lse.toml``: SIGNOFF PASS, 29
       checks; every own check of release 1.0 passes
     - as R8 (+7.40 after the threshold swap)
     - as R8
     - as R8
     - 0
     - 0
     - as R8
   * - E5
     - c850928 on R10's clone
     - ECO with the touched nets timed from placement; route of the touched
       nets only
     - -141.43 before repair, -21.91 after
     - -97.15 after repair
     - +5.21
     - 0
     - DRT-1231 once, then 422 violations to pass 40 and a crash on write-back
     - 760 new cells (114 from repair)
   * - E6
     - d67272a on R10's clone
     - ECO with the new leaf below the egress leaves; whole block routed in
       detail from guides; threshold swap (40 cells)
     - -117.47 before repair, -9.58 after, -40.93 routed, -25.55 after the
       swap
     - -66.99
     - +5.35 at FF; shift +5.35
     - 0
     - 0
     - 745 new cells (99 from repair)
   * - E7
     - bd1661b on R10's clone
     - ECO with the two-step count; stopped at the route (new leaf with 124
       ps of clock slew)
     - -281.02 before repair, -0.74 after
     - -0.74 after repair
     - +5.21
     - -
     - -
     - 554 new cells from the cones
   * - E8
     - 97e06f3 on R10's clone
     - release 1.1: ECO with the two-step count, whole block routed from
       guides, threshold swap (no cell), final, views; record run, then
       ``--release`` at 52240ac
     - -281.45 before repair, +10.70 after, +6.28 routed, +6.64 at sign-off
     - 0
     - +3.72 at FF in func and shift
     - 0
     - 0 after the eighth pass
     - 569 new cells, 106 removed, 0 moved
   * - E9a, E9b
     - 822d255 and working tree, on E8's repaired database
     - study: touched nets routed in a scratch session from DEF, every
       other net held as special; two rounds each (40 and 10 passes a
       round), second round with the held nets that round 1's 13 shorts
       name
     - +5.02 (E9a), +5.35 (E9b) after the route; E8 +6.28
     - 0
     - +5.21 at FF
     - 0
     - 13 after round 1, 0 after round 2 (both)
     - 840 and 839 nets routed; held wires unchanged
   * - E9c
     - working tree (scripts as committed), on E8's repaired database
     - the study by the command line of ``make eco-clip-held``, with the
       held-wire comparison against release 1.0's final SPEF
     - +5.35 after the route (as E9b)
     - 0
     - +5.21 at FF
     - 0
     - 13 after round 1, 0 after round 2
     - 839 nets routed; 63,932 held nets with their resistance unchanged
   * - R11
     - 733ff92
     - ``make signoff THREADS=12`` in a clean clone: release 1.0 and the
       release 1.1 ECO rebuilt, both sign-offs with the release bars, every
       own check of both
     - +7.40 (lse), +6.64 (lse_clip) at sign-off
     - 0
     - +5.21 (lse), +3.72 (lse_clip) at FF
     - 0
     - 0
     - as R8 and E8
   * - E10
     - 1d61f16 on a copy of R11's build folder
     - E9c's spliced database taken through filler, threshold swap, final,
       views, and ``signoff run signoff/lse_clip.toml``
     - +5.35 (no cell swapped)
     - 0
     - +5.21 at FF
     - 0
     - 275 sign-off routing markers against held wires; LVS 10 shorts;
       grid: supply pins unconnected (SIGNOFF FAIL)
     - 569 new cells, as E8
   * - SP1
     - working tree before 6222cd9, on R11's release 1.1 database
     - spare cells placed (575), tie nets and 105 held nets routed in a
       scratch session with every other net special, named held nets added
       in round 2; stopped
     - not timed
     -
     -
     -
     - checker 56 markers at routed nets or spares (round 1), 54 (round 2)
     - 575 new cells
   * - SP2
     - 6222cd9 and the obstruction option, same database
     - as SP1 with 99 held nets, markers made obstructions in later
       rounds; stopped in round 3
     - not timed
     -
     -
     -
     - checker 42, then 21 markers; router 1, then 25 violations
     - 575 new cells
   * - SP3
     - as SP2
     - SP2's round 1 with the held nets left regular; stopped at 90% of
       the first pass
     - not timed
     -
     -
     -
     - router 838 violations over the block after the first pass
     - 575 new cells
   * - SP4
     - fb9eaac to a33a6ee, on a copy of R11's build folder
     - spare placement, whole block routed again, threshold swap, final,
       views, ``signoff run signoff/lse_spare.toml`` and ``--record``
     - +2.495 at sign-off
     - 0
     - +4.572 at FF
     - 0
     - 0 (routing passes); SIGNOFF FAIL on frozen netlist (31 swapped
       cells) and record (no row)
     - 575 spare cells, 31 swapped
   * - R12
     - 752691c, a33a6ee, 448088d (and 1f3f499 for one check) in one clean
       clone
     - releases 1.0 and 1.1 rebuilt, release 1.2 built (614 spare cells,
       whole block routed again, no swap), three sign-offs with the release
       bars, every own check of each release
     - +7.40 (lse), +6.64 (lse_clip), +3.22 (lse_spare) at sign-off
     - 0
     - +5.21, +3.72, +5.29 at FF
     - 0
     - 0
     - releases 1.0 and 1.1 as R11; release 1.2 64,105 cells, 53.70%;
       release 1.2's floorplan check failed on the spare flops and passed
       after 1f3f499
   * - H1
     - 92b1523, on a copy of R12's build folder
     - release 1.3's first metal change (66 spares, AOI22 read
       multiplexer), whole block routed again
     - -216.07 in the route session
     - -1,818.5
     - +5.30 at FF
     - 0
     - 0 (routing passes)
     - 66 max slew misses; the read multiplexer's detour
   * - H2
     - 48b52da to 47274a3, on H5's patch
     - incremental route of the 115 touched nets, four rounds in fresh
       sessions
     - not timed
     -
     -
     - 0
     - round 1 DRT-1231 after 500 and 174 violations; round 4 (245 nets) 0
       violations, then signal 11 in the write-back
     - attempt 1 of the touched-net route, failed
   * - H3
     - af8b2dd, on H1's patch
     - special-net route with padded line ends, four rounds
     - not timed
     -
     -
     - 0
     - 13, 5, 8, 4 checker markers at routed nets
     - attempt 3, failed (run record H3)
   * - H4
     - 48b52da, on H5's patch
     - incremental route with the wires of 2,118 nets in the touched
       nets' gcells destroyed too
     - not timed
     -
     -
     - 0
     - DRT-1231 after 2,480 and 263 violations
     - attempt 2, failed
   * - H5
     - 48b52da (route stage), 47274a3 (checks)
     - release 1.3: 57 spares, whole block routed again, final, views,
       ``signoff run signoff/lse_held.toml`` and ``--record``, own checks
     - +2.889 at sign-off
     - 0
     - +4.078 at FF
     - 0
     - 0; SIGNOFF FAIL on record alone (no row), written after; clock
       slew 60.05 ps at SS, pending
     - 64,105 cells, 53.70%, 32,442 nets rerouted
   * - H6
     - working tree after 47274a3
     - whole-block route keeping the untouched clock nets' wires
     - not timed
     -
     -
     - 0
     - 0 violations, then signal 11 in the write-back
     - crashed
   * - H7
     - working tree after 47274a3
     - whole-block route with clock nets on M4 to M7, no constraints
     - not timed
     -
     -
     - 0
     - the same passes as H5; stopped
     -
   * - H8
     - working tree after 47274a3
     - as H7 with ``constraints/func.sdc`` loaded, final stage
     - +2.89 in the route session
     - 0
     - +4.08 at FF
     - 0
     - 0; clock slew 60.05 ps at SS, as H5
     - the clock layers had no effect
   * - H9
     - ffb8bb2 (route stage), on H5's patch
     - release 1.3: whole block routed again with ``u_select.list_clk`` at
       double spacing, final, views, own checks, ``--record`` and
       ``--release``
     - +3.92 in the route session
     - 0
     - +4.52 at FF
     - 0
     - 0; clock slew 54.68 ps at SS
     - 64,105 cells, 53.70%
   * - R13
     - 6d397fb, 023d3dd and eca601f, one clean clone's build folder
     - ``make signoff THREADS=12`` in three invocations: the first stopped
       after release 1.2's route, the second after the kernel ended release
       1.3's route for want of memory, the third built release 1.3 and
       exited 0 with SIGNOFF PASS and the release bars for the four
       releases and every own check passing; release 1.3 declared
     - +7.40 (lse), +6.64 (lse_clip), +3.22 (lse_spare), +3.92 (lse_held)
       at sign-off
     - 0
     - +5.21, +3.72, +5.29, +4.52 at FF
     - 0
     - 0
     - as R12 and H9; 9,520 s for the third invocation
   * - I1
     - f5484a3, an empty build folder
     - ``make check-signoff-inputs`` PASS; release 1.3's patched copy and
       synthesis, and ``signoff run signoff/lse_held.toml --only
       lock,design,bench,coverage,gatesim,size,equiv``: five checks pass,
       equiv and gatesim's final netlist run need the final database, not
       built
     - -
     - -
     - -
     - -
     - -
     - 55,912 cells after synthesis
   * - I2
     - 7949500, an empty build folder
     - ``make signoff THREADS=12`` in one invocation: the four releases
       built, SIGNOFF PASS with the release bars for the four releases and
       every own check passing, exit 0
     - +7.40 (lse), +6.64 (lse_clip), +3.22 (lse_spare), +3.92 (lse_held)
       at sign-off
     - 0
     - +5.21, +3.72, +5.29, +4.52 at FF
     - 0
     - 0
     - as R13; 18,459 s (5 h 8 min) for the whole invocation

Records of the runs that decided something:

- P2, hold repair ahead of the clock tree
- C1, first clock tree
- P5, outline of 274 x 137 um
- P6, lane multiplier path
- C2 and C3, clock balance and scan order
- R1 and R2, routed runs
- R3, first routed layout and first full sign-off run, with the clock trials
  B1 to B5
- R4 and R5, the first full make signoff
- R5 diagnosis, clock leaf estimate, shift hold and the lane adder path
- N1 to N3, register names in u_select and the mapping of the lane adder
- R5E, post-route ECO on the R5 routed database
- R6, clock tree built by location, with the tree trials T1 to T9
- R7, the closing run of the repairs
- R7V, the threshold swap on R7's routed database
- R8, the closing run and release 1.0
- E1 to E3, routing only the nets of the release 1.1 ECO
- E4, the release 1.1 ECO with the new nets routed from guides they lacked
- E5 to E8, the release 1.1 ECO with estimated wires, the new leaf and the
  two-step count
- E9 and E10, routing only the touched nets of the release 1.1 ECO with
  every other net held as special, and that database through sign-off
- R11, the single closing run of both releases
- SP1 to SP4, routing the spare cells of release 1.2
- R12, the closing run of releases 1.0, 1.1 and 1.2
- H1 to H9, building and routing release 1.3's metal change
- H3, the special-net route of release 1.3 with padded line ends
- R13, the make signoff of the four releases in three invocations on one build folder, which declares release 1.3
- I1, release 1.3's sign-off inputs made by its build
- I2, the make signoff of the four releases in one invocation from an empty build folder

A clean-checkout ``make signoff THREADS=12`` at 12610c3 reproduced R8 and
its mutant draw had one survivor, 29 of 30: ``u_drain.reserved_q[0]`` held
at 1 in the room compare (``rtl/lse_drain.sv:94``). ``make
check-mutant-room`` proves it equivalent (tests/README.md, Room mutant).

R4 and R5: the first full make signoff
======================================

R4
--

R4 was the first ``make signoff`` from a clean clone, at commit b8e719a,
which mapped register arrays to flops ahead of Yosys's memory pass so that
the RTL comparison could match ``u_select``'s registers by name. Placement
read::

    final | 19 | 2669 | 577 | 20 | 509 | +0.3% | -120.437 | ... | 86 | g_lane\[12\].u_lane.fwd_near_q\[59\]_reg/D
    tns max -3093.65
    worst slack max -121.77

where the R2 netlist met timing (+0.07 ps). The lane adder had become a
ripple chain: ``far_select_q`` through the operand mux and sixteen MAJx2
cells into ``fwd_near_q``. R4 was stopped at the tree and the change
reverted (22db5ef). Why the earlier memory mapping changes the adder's
mapping was not found; the alumacc step made the same 347 ``$alu`` and 37
``$macc`` cells in both runs.

R5
--

R5 is ``make signoff THREADS=12`` in a clean clone, started at 22db5ef. While
it placed, the clone moved to c720a69, whose only change is a constraint of
``shift`` that placement does not read; the tree stage and every later stage
ran at c720a69, and every stage stamp of the build matches that commit. The
synthesis netlist is byte for byte R2's.

Tree (placement parasitics, clock wires as M3)::

    skew scheduling: 56 pad buffers
    port register pads: 136
    core_clk at ss: registers 9598, arrival 393.5 to 534.4 ps, mean 471.0 ps
    core_clk at ff: registers 9598, arrival 236.8 to 329.0 ps, mean 284.5 ps
    hold buffers: 2400
    worst slack max -31.36    tns max -2711.25    worst slack min 1.60
    shift hold buffers: 81    (then worst slack min 4.61)

Global route: no overflow, 18.1% usage. Before repair -74.1 ps (TNS
-15,600), after -21.2 ps (TNS -1,047), hold +3.3 ps; no clock pin over 60 ps
of slew on global-route wires. Detailed routing on 12 threads took 17
minutes and ended with no marker after the seventh pass::

    21043. 2997. 2423. 68. 5. 5. 0.
    detailed route violations: 0
    [INFO DPL-0001] Placed 504593 filler instances.

Extracted, in the final stage: WNS -12.7 ps, TNS -129.6 ps, hold +1.0 ps,
20,489 um2, 55%.

Sign-off
~~~~~~~~

``signoff run signoff/lse.toml -j 12`` inside ``make signoff``::

    PASS  structure    7 of 7      PASS  crossings    9 of 9
    PASS  equiv        6 of 6      PASS  lvs          7 of 7
    PASS  routing      6 of 6      PASS  drc          3 of 3
    PASS  power        4 of 4      PASS  ir           2 of 2
    PASS  gatesim     24 of 24     PASS  mutants      2 of 2
    FAIL  electrical   9 of 13   slew/func/SS: g_lane[14].u_lane.fresh_q_reg/SI 0.3334 ns (at most 0.32)
    FAIL  slack       32 of 36   setup/func/SS: -0.01022 ns, g_lane[5] fwd_near_q[2] to fwd_near_q[62]; 11 of 20489 endpoints
                                 hold/shift/SS: -0.033249 ns, scan_in[3] to g_lane[0].u_lane.fwd_far_q[20]_reg/SI
    FAIL  clocks      14 of 16   slew/func/TT: 149.44 ps (at most 60), g_lane[15].u_lane.low_select_q_reg/CLK; 145 of 9628 pins over
    FAIL  rtl          5 of 6    476 of 9634 registers' next states differ from the RTL: u_select.half_q[0][0] ...
    ERROR record       0 of 1    runs/signoff.csv has no row for lse
    SIGNOFF FAIL lse (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

Figures: 64,921 placed cells, utilization 54.7%, power 73.9 mW (macros
49.4 mW), static drop 0.93% (6.5 mV), clock latency 415 ps at SS, port skew
31.2 ps at SS against the sign-off's 44.4 ps, 0 router markers, 0 judged
deck markers (48,476 in rules that stock blocks break too, not judged).

Project checks
~~~~~~~~~~~~~~

Reset from X and scan shift ran inside ``make signoff``::

    XRESET PASS   (RTL and synthesis netlist)
    SCAN 9628 of 9628 scan flops on the chains
    scan_shift: PASS (simulation 19.7 s, total 28.5 s)

The next step, the clock slew check, started placement again: its make
target hashes the constraints into the placement stamp, which had been taken
before the clone moved to c720a69. It was stopped; the placement database it
had rewritten is identical in content (the tree stage's stamp, which hashes
it, still matches). The remaining checks were run by their scripts on the R5
databases::

    func ss: worst clock slew 152.68 ps at g_lane[15].u_lane.low_select_q_reg/CLK, limit 60.0 ps
    func tt: worst clock slew 149.44 ps at g_lane[15].u_lane.low_select_q_reg/CLK, limit 60.0 ps
    func ff: worst clock slew 149.46 ps at g_lane[15].u_lane.low_select_q_reg/CLK, limit 60.0 ps
    PASS  utilization  54.67% (9116 cells + 136 taps + 11236 macros in 37478 um2) limit 52 to 56%
    PASS  SLVT share   13.85% (8990 of 64921 cells)                 limit at most 32%
    PASS  aspect       2.0000 (282.420 x 141.210 um die)            limit 2 within 1%
    slices: 4400 of 4400 registers inside their slices, 0 outside
    check_floorplan: 0 misses

Reading of the misses
~~~~~~~~~~~~~~~~~~~~~

- Clock slew: every pin over the limit is a register of a lane's or the
  drain's free group (``factor_q``, shift copies, operand selects,
  ``bev_tdata_q``), or a pad buffer above such a group. One leaf net,
  ``clknet_1_1_0_clock_free11192``, has 11 sinks on a BUFx12 at (203, 89)
  um with sinks out to (254, 38) um and 20 fF of wire; the slew is 20 ps at
  the buffer and 153 ps at the far sink, 50 ps later. The free registers of
  a lane are scattered over its slice, and the builder gave them one wide
  leaf cluster. 33 leaf nets of the R5 tree span over 60 um of
  half-perimeter, up to 190 um. The global-route estimate showed no clock
  pin over 60 ps, so the miss is only seen after extraction. A trial tree on
  the R5 placement with ``-sink_clustering_max_diameter 25`` left these
  leaves unchanged (35 over 60 um, the same 190 um net), so the free groups'
  leaf buffers have to be placed by the tree script itself.
- Setup: the last 11 endpoints are lane adder and drain paths, 10 ps at
  most; global route read -21.2 ps and routing gave 8.5 ps back. A scripted
  repair on the routed database is the next stage to write.
- Shift hold from ``scan_in[3]``: the shift-mode step after the tree left
  +4.6 ps on placement wires, and the routed layout took that margin back;
  which part of the path moved was not examined.

R12: releases 1.0, 1.1 and 1.2 built and signed off
===================================================

A clean clone with ``build`` a link to an empty folder, built with
``THREADS=12`` in three make invocations of the same clone, each started
from what the one before had built. Content stamps decide what a stage
redoes, and the last invocation, ``make signoff`` at the declared commit,
rebuilt nothing: every stage input of the three releases was the same as
when it was built.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Started, finished (UTC)
     - What it did
   * - ``make gds views eco-clip eco-clip-views``
     - 752691c
     - 01:44, 04:27
     - release 1.0 from synthesis to its views, and release 1.1's ECO on
       its final database with its views
   * - ``make eco-spare eco-spare-views``
     - a33a6ee
     - 04:28, 05:13
     - release 1.1's patched copy synthesized again, since its bench patch
       and the generated cases had changed (same netlist, so no later stage
       of release 1.1 was redone); release 1.2's placement, route, timing,
       final stage, picture and views
   * - ``make signoff``
     - 448088d
     - 05:16, 06:57
     - nothing rebuilt; the three sign-off runs with ``--release`` side by
       side, and meanwhile the own checks of release 1.0, 1.1 and 1.2 in
       turn

Releases 1.0 and 1.1 came out as R11 built them: the extracted SPEF (but
for its date line), the netlist and the LEF of each equal R11's. Release
1.2's LEF equals release 1.1's.

Release 1.2's stages
--------------------

::

    spare place: 46 tie nets, 95 held nets over cells with M2 shapes
    spare place: 614 cells in 46 modules, 3399 fill cells taken out
    [INFO DPL-0001] Placed 521 filler instances.
    clip route: wires destroyed on 64676 of 64879 signal nets
    clip route: detailed route violations: 0
    spare route session: 1949 s
    eco check func SS: setup 3.21 ps TNS 0.00 ps (0 endpoints), hold 15.19 ps ...
    eco check func FF: setup 126.99 ps TNS 0.00 ps (0 endpoints), hold 5.29 ps ...

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Mutants
   * - ``signoff run signoff/lse.toml --release``
     - SIGNOFF PASS, 29 checks, release true, record 17 of 17
     - +7.403 ps
     - +5.211 ps
     - 73.243 mW
     - 30 of 30, 20 of 20
   * - ``signoff run signoff/lse_clip.toml --release``
     - SIGNOFF PASS, 30 checks, release true, record 17 of 17, frozen and
       goals pass (569 added, 0 moved)
     - +6.641 ps
     - +3.722 ps
     - 73.130 mW
     - 29 of 30 (the room mutant), 20 of 20
   * - ``signoff run signoff/lse_spare.toml --release``
     - SIGNOFF PASS, 30 checks, release true, record 17 of 17, frozen 9 of
       9 and goals pass (614 added, 0 moved, 32,978 nets rerouted)
     - +3.215 ps
     - +5.287 ps
     - 73.133 mW
     - 29 of 30 (the room mutant), 20 of 20

::

    SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lse_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lse_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's draw caught all 30 mutants this time, where R11's left the
room mutant; why the draw changed was not looked into (the RTL is the same,
and the selection run has new tiles since R11). Release 1.2's record row came from run SP4's database
(run record SP1 to SP4), and every figure of R12 lies within the 2%
that the record check allows.

Own checks
----------

Every own check ran while the sign-off runs went on, release by release,
and all passed but one:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - reset from X, RTL and netlist
     - PASS
     - PASS
     - PASS (release 1.1's RTL and netlist)
   * - scan shift
     - 9,628 flops, PASS
     - 9,647 flops, PASS
     - 9,647 flops, 118 spare flops left out by name, PASS
   * - scan capture
     - PASS
     - PASS
     - PASS
   * - clock slew at SS / TT / FF, both modes
     - 59.09 / 44.70 / 40.25 ps
     - 59.00 / 44.02 / 39.76 ps
     - 58.80 / 44.28 / 39.84 ps
   * - utilization, SLVT share, aspect
     - 53.34%, 15.71%, 2.0000
     - 53.46%, 15.74%, 2.0000
     - 53.70%, 15.59%, 2.0000
   * - slices
     - 4,400 of 4,400
     - 4,400 of 4,400
     - 4,400 of 4,400
   * - floorplan
     - PASS
     - PASS
     - FAIL in the run, PASS after the fix below
   * - views
     - PASS
     - PASS
     - PASS
   * - room and selection mutant proofs
     - PASS, PASS
     -
     -
   * - spare cell check, refused copy
     -
     -
     - PASS (614 cells, reach 28.6 to 30.7 um, clock gates 128.5 um),
       PASS

The floorplan check failed on release 1.2::

    MISS scan chains: 9 chains from scan_in to scan_out, 9647 of 9765 scan flops, lengths [1418, 980, 1301, 1105, 1190, 1199, 1199, 1217, 38]

Its chain count took the 118 spare flops, which are on no chain by design,
for scan flops that the chains miss. The scan shift and capture checks
already left them out; the floorplan check now does the same by name and
counts them (commit 1f3f499). ``make spare-check-floorplan`` in R12's clone
at 1f3f499, on the same database with nothing rebuilt::

    info scan chains: 118 spare flops left out by name (spare_*, scan input on their tie net)
    ok   scan chains: 9 chains from scan_in to scan_out, 9647 of 9647 scan flops, lengths [1418, 980, 1301, 1105, 1190, 1199, 1199, 1217, 38]
    check_floorplan: 0 misses

On release 1.1's database it leaves out none and passes as before. Because
of that one failure ``make signoff`` ended with exit status 1.

I2: the make signoff of releases 1.0 to 1.3 in one invocation from an empty build folder
=========================================================================================

A clean clone of main at commit 7949500 with ``build`` a link to an empty
folder, ``PYTHON=/usr/bin/python3``, and one ``make signoff THREADS=12``,
the make target that checks every release's sign-off inputs, builds the
four releases in turn and runs each release's sign-off with the release
bars and its own checks once its views exist. It started at 06:45:35 and
exited 0 at 11:53:14 UTC on 28 December 2026: 18,459 s (5 h 8 min), with
SIGNOFF PASS and the release bars for ``lse``, ``lse_clip``, ``lse_spare``
and ``lse_held`` and every own check of each release passing. The machine has
15 cores and 47 GiB.

Steps
-----

From ``build/signoff/times.txt``, committed as ``runs/i2_times.txt`` with a
header line added:

.. list-table::
   :header-rows: 1

   * - Step
     - Started, finished
     - Seconds
     - Result
   * - sign-off inputs (``make check-signoff-inputs``)
     - 06:45, 06:45
     - 1
     - pass
   * - release 1.0 build (``gds views``)
     - 06:45, 08:40
     - 6,885
     - pass
   * - release 1.0 own checks (ten, one after another)
     - 08:40, 09:15
     - 2,113
     - every one passes
   * - release 1.0 sign-off (``-j 4``)
     - 08:40, 09:22
     - 2,553
     - SIGNOFF PASS, 29 checks
   * - release 1.1 build (``eco-clip eco-clip-views``)
     - 08:40, 09:35
     - 3,311
     - pass
   * - release 1.1 own checks (``eco-clip-checks``)
     - 09:35, 10:08
     - 2,005
     - every one passes
   * - release 1.1 sign-off (``-j 4``)
     - 09:35, 10:22
     - 2,806
     - SIGNOFF PASS, 30 checks
   * - release 1.2 build (``eco-spare eco-spare-views``)
     - 09:35, 10:21
     - 2,734
     - pass
   * - release 1.2 own checks (``eco-spare-checks``)
     - 10:21, 11:01
     - 2,402
     - every one passes
   * - release 1.2 sign-off (``-j 4``)
     - 10:22, 11:12
     - 3,033
     - SIGNOFF PASS, 30 checks
   * - release 1.3 build (``eco-held eco-held-views``)
     - 10:21, 11:30
     - 4,152
     - pass
   * - release 1.3 sign-off (``-j 12``)
     - 11:30, 11:47
     - 1,021
     - SIGNOFF PASS, 30 checks
   * - release 1.3 own checks (``eco-held-checks``)
     - 11:30, 11:53
     - 1,376
     - every one passes
   * - ``make signoff``
     - 06:45, 11:53
     - 18,459
     - pass (exit 0)

The release 1.0 own checks' time is the sum of its ten steps in the times
file (xreset 17 s, scan shift 78 s, scan capture 1,116 s, clock slew 316 s,
targets 8 s, slices 20 s, floorplan 6 s, views 247 s, the two mutant proofs
3 s and 302 s). Each sign-off run started when the one before it had ended,
and the last one, after the last build, took ``THREADS``.

Sign-off runs
-------------

Closing lines of each ``signoff run signoff/<level>.toml --release`` log,
with the mutant and goal lines from its ``report.json``.

Release 1.0 (``lse``)::

    SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=56340 ... power_mw=73.243 period_ns=0.888 setup_slack_ns=0.007403 hold_slack_ns=0.005211 ...
    mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    survivor 2 (all): rtl/lse_drain.sv:94: u_drain.reserved_q[0] stuck at 1 in 'reserved_q <= 4'd7'

Release 1.1 (``lse_clip``)::

    SIGNOFF PASS lse_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... synth_cells=55662 ... power_mw=73.13 period_ns=0.888 setup_slack_ns=0.006641 hold_slack_ns=0.003722 ...
    goals: cells_added 569 (at most 700), cells_moved 0 (at most 0)
    mutants: 29 of 30 caught (1 others proved equivalent; the room mutant), 20 of 20 caught

Release 1.2 (``lse_spare``)::

    SIGNOFF PASS lse_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... synth_cells=55662 ... power_mw=73.133 period_ns=0.888 setup_slack_ns=0.003215 hold_slack_ns=0.005287 ...
    goals: cells_moved 0 (at most 0), cells_added 614 (at most 614), nets_rerouted 32978 (at most 64879)
    mutants: 29 of 30 caught (1 others proved equivalent; the room mutant), 20 of 20 caught

Release 1.3 (``lse_held``)::

    SIGNOFF PASS lse_held: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... synth_cells=55912 ... power_mw=72.98 period_ns=0.888 setup_slack_ns=0.003924 hold_slack_ns=0.004519 ...
    ir drop/VDD 1.0211 %, ir drop/VSS 0.957 % (at most 3)
    equiv: 9661 of 9661 registers' next states, 166 of 166 outputs proved equal
    frozen: 13 of 13 items, 0 changes in ports, pins, pin order, outline, placement, base layers, clock tree, netlist
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
           nets_rerouted 32393 (at most 64936)
    mutants all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control: 100 % (at least 70), 20 of 20 caught
    record 17 of 17

Every setup, hold and power figure equals run R13's. The mutant draws of
releases 1.0 to 1.2 left the room mutant, which ``make check-mutant-room``
proves equivalent and which passed in this run; release 1.3's draw caught
all 30, where R13's left the room mutant.

Own checks
----------

Each by its make target in the same invocation, all PASS:

- Release 1.0: reset from X on RTL and netlist; scan shift through the nine
  chains (9,628 flops, 980 to 1,418 a chain); scan capture (9,628
  registers, five captures); clock slew 59.09 / 44.70 / 40.25 ps at SS /
  TT / FF in both modes; utilization 53.34%, SLVT share 15.71% (9,904 of
  63,028 cells), aspect 2.0000; slices 4,400 of 4,400; floorplan; views;
  both mutant proofs (room mutant equivalent and its bad copy refused,
  select mutant equivalent and its bad copy refused).
- Release 1.1: reset from X on the patched RTL and netlist; scan shift
  (9,647 flops); scan capture; clock slew 59.00 / 44.02 / 39.76 ps;
  utilization 53.46%, SLVT share 15.74%; slices, floorplan and views.
- Release 1.2: spare check (614 cells in 46 modules) and its broken copy
  refused; reset from X; scan shift (chain 3 1,105 flops); scan capture
  (9,647 registers); clock slew 58.80 / 44.28 / 39.84 ps; utilization
  53.70%, SLVT share 15.59%; slices 4,400 of 4,400; floorplan; views.
- Release 1.3: spare check (57 used, 557 left) and both refused copies
  caught on their rule; reset from X on the patched RTL and netlist; scan
  shift (9,661 flops, chain 3 1,119 flops, inverting); scan capture (9,661
  registers); clock slew 54.68 / 43.74 / 39.34 ps; utilization 53.70%,
  SLVT share 15.59%; slices 4,400 of 4,400; floorplan; views.

Every figure equals run R13's. The layout pictures that the build writes
(``place.png``, ``final.png`` of release 1.0, ``eco.png``, ``spare.png``,
``held.png``) have the same MD5 sums as the committed ones in ``runs/``.

Not checked in this run
-----------------------

- CI (``bash .ci/run``) is not part of ``make signoff``; its last run is
  recorded in the plan, Continuous integration.
- ``make bench-long``, the bench probes of releases 1.1 and 1.3 and the
  model tests are not part of ``make signoff`` and did not run.
- The final databases and SPEF were not compared file by file with R13's;
  the equality above is of the sign-off figures, own-check figures and
  pictures.
- The time was measured once, on one machine. Release 1.0's build took
  6,885 s here and 10,702 s in run R13, so on a slower or loaded machine
  the whole run can take longer than 5 h 30 min.

R13: the make signoff of releases 1.0 to 1.3, in three invocations on one build folder
======================================================================================

A clean clone of main with ``build`` a link to an empty folder, and
``make signoff THREADS=12``, the make target that builds the four releases in
turn and runs each release's sign-off with the release bars and its own
checks in the background once its views exist. The build folder was kept
between three invocations, each in a clone of main with that folder linked
and ``PYTHON=/usr/bin/python3``:

#. at 6d397fb, 19:52 to 01:27, stopped by hand in release 1.2's threshold
   swap stage, because the whole run did not fit the time left to land in;
#. at 023d3dd, 02:40 to 03:17, after commits to documents, the bench and
   the model; stopped by hand after the kernel's out-of-memory killer ended
   release 1.3's route;
#. at eca601f, 03:18 to 05:56, after the sign-off runs were made to go one at
   a time. It exited 0: SIGNOFF PASS with the release bars for ``lse``,
   ``lse_clip``, ``lse_spare`` and ``lse_held``, and every own check of each
   release passing. Release 1.3 is declared at eca601f on this invocation.

Content stamps decide what is redone. Between the invocations the patched
copies of releases 1.1 and 1.3 took the bench and model edits, so their
synthesis ran again and gave the same netlists, and nothing after it was
redone. Each database is therefore what a build at eca601f gives. Times are
UTC on 26 and 27 December 2026, from ``build/signoff/times.txt``.

Invocation 1
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Started, finished
     - Seconds
     - Result
   * - release 1.0 build (``gds views``)
     - 19:52, 22:50
     - 10,702
     - pass
   * - release 1.0 own checks (ten, one after another)
     - 22:50, 23:29
     - 2,292
     - every one passes
   * - release 1.0 sign-off (``-j 4``, beside release 1.1's build)
     - 22:50, 23:51
     - 3,609
     - SIGNOFF PASS
   * - release 1.1 build (``eco-clip eco-clip-views``)
     - 22:50, 00:19
     - 5,335
     - pass
   * - release 1.1 own checks (eco-clip-checks)
     - 00:19, 00:59
     - 2,394
     - every one passes
   * - release 1.1 sign-off (``-j 4``, beside release 1.2's build)
     - 00:19, 01:26
     - 3,979
     - SIGNOFF PASS
   * - release 1.2 build (``eco-spare eco-spare-views``)
     - 00:19, stopped 01:27
     -
     - stopped after its route (placement 00:26, route 01:23, 3,596 s in
       the route session); the threshold swap stage was cut and left no
       database

Stage ends of release 1.0, from its logs' times: synthesis 19:56,
floorplan 19:57, placement 20:16, clock tree 20:29, shift hold repair 20:31,
global route 20:44, detailed route 21:28, ECO stage (with its reroute)
22:29, threshold swap 22:40, final 22:44, views 22:49. Release 1.1: cone
22:55, placement 22:59, repair 23:10, whole-block route 00:03, threshold
swap 00:11, final 00:15, views 00:17.

Release 1.0 (invocation 1)
--------------------------

``signoff run signoff/lse.toml --release -j 4``::

    SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=73.243 period_ns=0.888 setup_slack_ns=0.007403 hold_slack_ns=0.005211 ...
    report.json, mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    report.json, mutants control: 100 % (at least 70), 20 of 20 caught
    survivor 2 (all): rtl/lse_drain.sv:94: u_drain.reserved_q[0] stuck at 1 in 'reserved_q <= 4'd7'

Setup +7.403 ps at SS, hold +5.211 ps at FF and 73.243 mW, as in R8, R11
and R12. The mutant draw left the room mutant, as in R11 (R12's caught all
30); ``make check-mutant-room`` proves it equivalent and passed in this run.

Own checks of release 1.0, each by its make target in the same run::

    xreset rtl: PASS
    xreset netlist: PASS
    scan_shift: PASS (simulation 55.0 s, total 73.6 s)
    scan_capture: PASS (simulation 970.2 s, total 1007.6 s)
    func ss: worst clock slew 59.09 ps at clock_leaf11544/A, limit 60.0 ps
    func tt: worst clock slew 44.70 ps at clock_branch11296/A, limit 60.0 ps
    func ff: worst clock slew 40.25 ps at clock_branch11296/A, limit 60.0 ps
    PASS  utilization  53.34% (8848 cells + 144 taps + 11236 macros in 37923 um2) limit 52 to 56%
    PASS  SLVT share   15.71% (9904 of 63028 cells)                 limit at most 32%
    PASS  aspect       2.0000 (284.040 x 142.020 um die)            limit 2 within 1%

The shift mode gave the same three clock slew figures. The slice, floorplan and view checks and both mutant proofs passed as well.
Every figure equals R12's.

Release 1.1 (invocation 1)
--------------------------

Built in 1 h 29 min beside release 1.0's sign-off and own checks.
``signoff run signoff/lse_clip.toml --release -j 4``::

    SIGNOFF PASS lse_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=73.13 ... setup_slack_ns=0.006641 hold_slack_ns=0.003722 ...
    report.json, mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    report.json, mutants control: 100 % (at least 70), 20 of 20 caught
    report.json, goals: 16 (at most 16), 8 (at most 9), 40339 (at least 40339), 40339 (at most 40340), 569 (at most 700), 0 (at most 0)

Setup +6.641 ps at SS, hold +3.722 ps at FF, 73.13 mW, 569 cells added and
none moved, as in E8, R11 and R12. Its own checks (``make
eco-clip-checks``) all passed: reset from X on the patched RTL and netlist,
scan shift, scan capture, clock slew 59.00 / 44.02 / 39.76 ps at SS / TT /
FF in both modes, utilization 53.46%, SLVT share 15.74%, slices,
floorplan and views, each as in R12.

Invocation 2
------------

Release 1.2's spare check and threshold swap stage, final stage and views
ran in 706 s (02:44 to 02:56). Releases 1.0 to 1.2 were then all built, so
their three sign-off runs started at once, each at ``-j 4``, beside release
1.3's patch (57 spares used, 115 nets touched) and whole-block route. At
03:09 the kernel ended the route for want of memory (``Out of memory: Killed
process 5018 (openroad.bin)``, 11.7 GB resident, in track assignment),
with about 30 GB held by the three sign-off runs on the machine's 47 GiB.
The invocation was stopped by hand. Fix (eca601f): a sign-off run starts
when the one before it has ended, and one that starts after the last build
gets ``THREADS``; in a clean run nothing is lost by that, since each release
builds for longer than the sign-off run of the one before it takes.

Invocation 3
------------

``make signoff THREADS=12`` at eca601f, from ``build/signoff/times.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Started, finished
     - Seconds
     - Result
   * - releases 1.0, 1.1, 1.2 builds (stamps: only the patched copy's
       synthesis of release 1.1, same netlist)
     - 03:18, 03:22
     - 8, 235, 9
     - pass
   * - release 1.0 own checks (ten)
     - 03:18, 03:54
     - 2,155
     - every one passes
   * - release 1.0 sign-off (``-j 4``)
     - 03:18, 04:13
     - 3,281
     - SIGNOFF PASS, 29 checks
   * - release 1.3 build (``eco-held eco-held-views``)
     - 03:22, 05:07
     - 6,281
     - pass; route session 5,738 s
   * - release 1.1 own checks (eco-clip-checks)
     - 03:54, 04:31
     - 2,241
     - every one passes
   * - release 1.1 sign-off (``-j 4``)
     - 04:13, 05:11
     - 3,476
     - SIGNOFF PASS, 30 checks
   * - release 1.2 own checks (eco-spare-checks)
     - 04:31, 05:06
     - 2,107
     - every one passes
   * - release 1.3 own checks (eco-held-checks)
     - 05:07, 05:47
     - 2,436
     - every one passes
   * - release 1.2 sign-off (``-j 12``)
     - 05:11, 05:33
     - 1,342
     - SIGNOFF PASS, 30 checks
   * - release 1.3 sign-off (``-j 12``)
     - 05:33, 05:56
     - 1,396
     - SIGNOFF PASS, 30 checks
   * - ``make signoff``
     - 03:18, 05:56
     - 9,520
     - pass (exit 0)

Release 1.3's route was slower than on a quiet machine (run H9) because it
shared the cores with a sign-off run and the own checks, and it held up to
29 GB; free memory fell to 2.5 GB once (04:37), with no process ended.
In invocation 3 releases 1.0 and 1.1 gave the figures of invocation 1
below, and the mutant draws were the same (29 of 30 with the room mutant,
20 of 20).

Releases 1.2 and 1.3
--------------------

Release 1.2, ``signoff run signoff/lse_spare.toml --release -j 12``::

    SIGNOFF PASS lse_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=73.133 ... setup_slack_ns=0.003215 hold_slack_ns=0.005287 ...
    goals: cells_moved 0 (at most 0), cells_added 614 (at most 614), nets_rerouted 32978 (at most 64879)
    mutants: 29 of 30 caught (1 others proved equivalent), 20 of 20 caught

R12's figures. Its own checks (``make eco-spare-checks``): spare check PASS
(614 cells in 46 modules) and its broken copy refused, reset from X on RTL
and netlist, scan shift (chain 3 1,105 flops), scan capture (9,647
registers), clock slew 58.80 / 44.28 / 39.84 ps at SS / TT / FF in both
modes, utilization 53.70%, SLVT share 15.59%, slices 4,400 of 4,400,
floorplan and views, all PASS.

Release 1.3, ``signoff run signoff/lse_held.toml --release -j 12``::

    SIGNOFF PASS lse_held: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=72.98 ... setup_slack_ns=0.003924 hold_slack_ns=0.004519 ...
    slack setup/func/SS 0.003924 ns, bev_tready to u_drain.bev_tdata_q[59]_reg/D
    slack hold/func/FF 0.004519 ns, u_apb.core_up_q_reg/QN to spare_top_04_flop_2/SI
    ir drop/VDD 1.0211 %, ir drop/VSS 0.957 %
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
           nets_rerouted 32393 (at most 64936)
    equiv 6 of 6, frozen 13 of 13, record 17 of 17
    mutants: 29 of 30 caught (1 others proved equivalent), 20 of 20 caught

Setup +89.6 ps at TT and +126.9 ps at FF; hold at FF +4.52 ps in both modes.
Every figure equals run H9's, and the layout picture is the same file byte
for byte. Its own checks (``make eco-held-checks``): spare check PASS (57
used, 557 left) and both refused copies caught on their rule, reset from X
on the patched RTL and netlist, scan shift (9,661 flops, chain 3 1,119
flops, inverting), scan capture (9,661 registers, five captures), clock
slew 54.68 / 43.74 / 39.34 ps at SS / TT / FF in both modes, utilization
53.70%, SLVT share 15.59%, slices 4,400 of 4,400, floorplan and views, all
PASS.

Time
----

No single invocation built all four releases from an empty folder. From the
build steps' own times, one would take about 8 h on this machine: release
1.0's build 10,702 s, release 1.1's 5,335 s, release 1.2's about 4,500 s
(3,596 s of it the route session, with placement before it and the stages
after it in 706 s), release 1.3's 6,281 s beside a sign-off run, and the last
sign-off run about 1,400 s, 28,200 s in all, with every other sign-off run
and own check beside a build. That is over the 5 h 30 min that the
declaration asked for and longer than a working session here, and the
target is not met; release 1.0 alone took 2 h 58 min, where R12's machine
built releases 1.0 and 1.1 in 2 h 43 min.

Run I2 (run record I2) later ran the whole target in one invocation from
an empty build folder at 7949500: 18,459 s (5 h 8 min) on its machine, with
release 1.0's build in 6,885 s, and gave the sign-off and own-check figures of
this run.

R13: the clean make signoff of releases 1.0 to 1.3, stopped part way
====================================================================

A clean clone of main at 6d397fb, with ``build`` a link to an empty folder,
and one ``make signoff THREADS=12``, the make target that builds the four
releases in turn and starts each release's sign-off run with the release bars
and its own checks in the background once its views exist. The run was
stopped by hand at 01:27 UTC, in release 1.2's threshold swap stage,
because the whole run does not fit the time left to land in; release 1.3 is
therefore not declared. Times are UTC on 26 and 27 December 2026, from
``build/signoff/times.txt``.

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

Release 1.0
-----------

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

Release 1.1
-----------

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

Time
----

On this machine release 1.0 alone took 2 h 58 min to build, where R12's
first invocation built releases 1.0 and 1.1 in 2 h 43 min; release 1.1
took 1 h 29 min more, and release 1.2's route session 1 h. From these times
release 1.2 would have ended about 01:45, release 1.3 (one more whole-block
route) about 03:20 and its sign-off about 04:10, over 8 hours for the
whole run, against 4 h 42 min estimated
from R12 and the 5 h 30 min that the declaration asks for. The build folder
is kept; a later ``make signoff`` in a clone of the same content continues
from the stages that finished, since content stamps decide what is redone,
as R12's three invocations did.

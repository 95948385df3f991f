# Gableroof-LSE

Gableroof-LSE is the depth-lift and BEV splat engine of an automotive vision
NPU. It takes camera pixel records (128 depth logits, 32 features and a ray),
keeps each pixel's eight most likely depth bins, weights them with a softmax,
maps them into a 16 x 16 bird's-eye-view tile and accumulates weight times
feature for 32 channels in eight SRAMs. At each tile end it drains the tile as
INT8 beats. It is hardened as one flat ASAP7 macro, top module `lse`, for
1.125 GHz (888 ps) at SS, 0.63 V, 100 C.

![Routed layout of run R8](runs/route.png)

The picture is run R8 after routing, the ECO stage, the threshold swap and
fill, metals M2 to M7: the front end in the west band, the eight SRAMs (empty outlines, crossed
by the power straps) in four facing pairs along the south edge, the sixteen
lane slices in the channels between them, and the control and drain in the
north band. `runs/place.png` shows the same run after placement, with the
slices in red.

**The design is signed off.** Run R8 is one `make signoff THREADS=12` from a
clean clone at commit fcbdae5: the flow from synthesis to GDS and the views,
every sign-off check in `func` and `shift` at SS, TT and FF, and the
project's own checks. The verdict is SIGNOFF PASS (29 checks passed, the record
among them; frozen, antenna, rebuilt, levels and faults have nothing to
judge), every own check
passes, and `signoff run signoff/lse.toml --release` at the same commit
gives SIGNOFF PASS with the release bars. `signoff/pending` is empty. The run record is
`runs/r8_closing.rst`.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock | 888 ps at SS with OCV | +7.4 ps at SS; +96.7 ps at TT, +133.2 ps at FF | R8 |
| Hold | met at every corner | func +5.2 ps at FF, +11.4 at TT, +15.7 at SS; shift +5.2 ps at FF, +6.5 at TT, +8.2 at SS | R8 |
| Throughput | 16 cycles per pixel | 16.00 | R8 sign-off bench |
| Drain latency | at most 9 cycles | 8 | R8 sign-off bench |
| Cells | about 48,000 placed | 63,028 placed (56,340 after synthesis) | R8 |
| Utilization | 54% | 53.3% (sign-off), 53.34% (`make check-targets`) | R8 |
| Outline | 2:1 rectangle, frozen | die 284.04 x 142.02 um (40,339 um2), core 275.40 x 137.70 um | R8 |
| SLVT share | at most 32% of cells | 15.7% (9,904 of 63,028 cells) | R8 |
| Static drop | 3% per rail | 1.03% (7.22 mV) on VDD, 0.97% on VSS, at 73.2 mW | R8 |
| Clock slew | 60 ps | 24.9 ps at TT at register clock pins (sign-off); 59.1 ps at SS, 44.7 ps at TT, 40.3 ps at FF at every tree pin in both modes (`flow/clock_slew.tcl`) | R8 |
| Clock insertion | at most 350 ps mean at SS (plan) | 406.9 ps mean after the tree stage, 357.7 ps extracted at SS (not met) | R8 |
| SRAM clock lead | about 60 ps at SS | 51.4 to 67.8 ps at SS, 26.4 to 34.1 ps at FF (after the tree) | R8 |
| Port register skew | 30 ps from the mean (sign-off: 44.4 ps) | 24.3 ps at SS, 17.0 ps at TT, 13.8 ps at FF | R8 |
| Electrical | library slew and capacitance | no pin over | R8 |
| Detailed routing | no marker | 0 after the eighth pass and after the ECO's reroute; the deck finds no judged marker | R8 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | R8 |

Figures come from run R8 at commit fcbdae5 (`make signoff THREADS=12` in a
clean clone). They equal those of run R7V, which took R7's routed database
through the threshold swap and wrote `runs/signoff.csv`; R8's record check
compares with that file. The SRAM figures rest on the kit's typical-only
macro view and are estimates.

## Status

Closed: the specification and interface, the reference model, the full-size
RTL (LANES = 16), the testbench (twelve listed runs, 100% line and branch
coverage, and a long counter run outside CI), constraints for `func` and
`shift`, synthesis with scan flops, floorplan, power grid, slice placement, a
clock tree built by location with gate balancing, useful skew by group, SRAM
leaves and scan chains stitched by clock leaf, global and detailed routing
with repair, the post-route ECO stage on extracted wires, the threshold swap
after it, fill and GDS, the hand-off views with their checks, the
integration notes, and sign-off: SIGNOFF PASS on R8.

The project's own checks on R8 (make signoff):

| Check | Result |
| --- | --- |
| reset from an unknown state (Icarus, RTL and netlist) | PASS |
| scan shift through every chain | PASS, 9 of 9 chains, 9,628 flops |
| scan capture, one functional edge between shifts | PASS, 5 captures, 9,628 of 9,628 registers as the synthesized netlist |
| clock slew at every tree pin, SS, TT and FF, `func` and `shift` | PASS, 59.1 ps at worst (SS) |
| utilization, SLVT share, aspect | PASS: 53.34% (band 52 to 56%), 15.71%, 2.0000 |
| slice acceptance on the final database | PASS, 4,400 of 4,400 registers |
| floorplan and scan targets on the placed database | PASS, 0 misses |
| hand-off views against the layout | PASS (layout, Liberty, netlist, SDC) |

**RTL freeze** is declared at commit 305c670. The one change since is
c54af21, which declares `u_select`'s stage registers as packed vectors so
that synthesis keeps their bit numbers for the RTL comparison (run N3).
From here an RTL change needs a reason from a report, a review or a failing
test.

**Frozen outline.** Core 275.40 x 137.70 um (510 rows), die 284.04 x 142.02
um, 40,339 um2, set in `flow/config.mk` and held by the specification's
limits as a goal.

**How setup closed.** The ECO stage repairs on extracted wires and then
routes the whole block again, which took 11 ps (R5E) and 15 ps (R7) of the
slack that it had repaired, and left -8.7 ps on 11 lane-loop endpoints in
R7. The threshold swap stage after it gives the cells on every path under 5
ps their SLVT twin, whose outline, pins and routing obstructions are the
same, so no wire moves: 57 cells, 20 of them scan registers, took setup to
+7.4 ps with hold unchanged (runs R7V and R8; `runs/r7v_threshold_swap.rst`).

Open (none of these stands against a sign-off check):

- Mean clock insertion 407 ps at SS after the tree stage against the plan's
  350 ps: the ingress edge group, spread over 120 um of the west band, sets
  the padding target 29 ps above the next group. The worst tree pin at SS,
  59.1 ps, leaves 0.9 ps to the 60 ps limit.
- A second pass of the ECO stage on its own output stopped in setup repair
  with RSZ-0074 (on R7's and R7V's databases): the global router took the
  ECO's detailed wires as routes. Since the release, `flow/eco.tcl` clears
  guides and wires and routes globally afresh when `ECO_INPUT` names its
  input; so run on R8's threshold-swapped database it completed, and the slice check
  passed on the result (4,400 of 4,400), but its reroute left -19.6 ps at SS
  (+5.1 ps after the threshold swap; not taken further). The ECO routes
  every signal wire again (about 25 minutes at 12 threads), because a
  reroute of only the changed nets crashed the router while writing its
  wires back.
- The lane adder is mapped as a ripple of MAJ cells in this netlist. ABC
  gets no delay target, so its area recovery decides the adder's structure
  (runs N1 to N3); a separate ABC run for the lanes would fix it for about
  1,100 cells (run N2).
- Scan chains are 980 to 1,418 flops long: moving each cut to an early flop
  unbalanced them.
- Weaknesses: the registers run still spends 3 to 5 s on the overflow check
  (it is at the specification's floor of 32,769 records); `scan_out` is
  unknown in `func` on the stitched netlist (the interface gives it no
  meaning); the capture check takes one functional edge per state and uses
  zero-delay models; there is no Liberty view of shift mode; on the
  memory-mapped netlist of run R4 the floorplan check traced only eight of
  nine chains, which was not looked into after that netlist was dropped; the
  scan capture script repeats the scan shift script's netlist and chain
  helpers, the testbenches repeat the block's port hookup, the flow
  sessions repeat their library and constraint preamble, and the threshold
  swap's two sessions repeat their loading lines.

## Release 1.0

Release 1.0 is commit fcbdae5. From a clean clone at that commit, `make
signoff THREADS=12` (run R8) gave the figures above with SIGNOFF PASS,
`make views` built the hand-off views (GDS, LEF, Liberty at SS and FF with
early companions, netlists with and without supplies, SPEF, SDC for both
modes) and `make check-views` passed on them, and `signoff run
signoff/lse.toml --release` gave SIGNOFF PASS (release true in its
report). **The block is signed off.**
An earlier declaration named commit 1150911 (run R7, SIGNOFF FAIL, setup
-8.7 ps); it is withdrawn. Commits after the release change documents, run
records and report scripts, and add the ECO stage's second-pass branch,
which `make` does not take (its ECO reads `4_route.odb`); they keep the
release buildable. The second-pass branch changes the ECO stage's content
stamp, so a build at a later commit runs the ECO stage again.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact Python reference model and the table generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench stimulus and expected streams, with their generator |
| `tests/xreset/`, `tests/scan_shift/`, `tests/scan_capture/` | reset, scan shift and scan capture checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis, floorplan, power grid, slices, placement, clock tree, routing, ECO, views and target checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table, run records and layout pictures |

## Use

The tools are OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog 13,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is required. The ASAP7 platform files are read in place
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, documents, sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement, the early sign-off run and the floorplan check |
| `make bench` | every bench run in Verilator |
| `make place` | synthesis, floorplan and placement into `build/lse/` |
| `make gds` | clock tree, shift hold repair, global and detailed routing, the ECO stage, the threshold swap, fill and GDS |
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC from the final database |
| `make report-scan-en` | slack of the `scan_en` budget at each clock's registers at SS and FF, on the views (integration notes) |
| `make bench-long` | the counter limit run (about 4 minutes, outside CI) |
| `make signoff` | the full rebuild, the sign-off run and the project's own checks |

The block is flat, so the sign-off command's flat timing is the sign-off
timing.

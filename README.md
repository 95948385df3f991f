# Gableroof-LSE

Gableroof-LSE is the depth-lift and BEV splat engine of an automotive vision
NPU. It takes camera pixel records (128 depth logits, 32 features and a ray),
keeps each pixel's eight most likely depth bins, weights them with a softmax,
maps them into a 16 x 16 bird's-eye-view tile and accumulates weight times
feature for 32 channels in eight SRAMs. At each tile end it drains the tile as
INT8 beats. It is hardened as one flat ASAP7 macro, top module `lse`, for
1.125 GHz (888 ps) at SS, 0.63 V, 100 C.

![Final layout of release 1.3 (run R13)](runs/held.png)

Release 1.3's final layout (run R13, the same picture as run H9's): the eight SRAMs in
facing pairs along the south edge with the lane slices between them, and in
red the 57 spare cells of release 1.2 that the metal change connects. Release
1.2's picture with all 614 spares is `runs/spare.png`.

## Targets and results

Release 1.1 (`lse_clip`) adds the `CLIPPED` register as an ECO on release
1.0's final database, release 1.2 (`lse_spare`) adds spare cells as an ECO
on release 1.1's, and release 1.3 (`lse_held`) adds `LAST_CLIPPED` as a
metal-only change from those spares. Each figure names the run that made it.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
| --- | --- | --- | --- | --- | --- |
| Core clock | 888 ps at SS with OCV | +7.4 ps at SS, +96.7 ps at TT, +133.2 ps at FF (R8) | +6.64 ps at SS, +96.5 ps at TT, +131.4 ps at FF (E8 sign-off) | +3.22 ps at SS, +88.3 ps at TT, +127.0 ps at FF (R12 sign-off) | +3.92 ps at SS, +89.6 ps at TT, +126.9 ps at FF (R13 sign-off) |
| Hold | met at every corner | +5.2 / +11.4 / +15.7 ps at FF / TT / SS in `func`, +5.2 / +6.5 / +8.2 ps in `shift` (R8) | +3.72 / +11.63 / +17.34 ps at FF / TT / SS in `func`, +3.72 / +9.94 / +9.17 ps in `shift` (E8 sign-off) | +5.29 / +11.50 / +15.19 ps at FF / TT / SS in `func`, +5.29 / +10.54 / +12.55 ps in `shift` (R12 sign-off) | +4.52 / +11.30 / +14.84 ps at FF / TT / SS in `func`, +4.52 / +7.38 / +9.40 ps in `shift` (R13 sign-off) |
| Throughput | 16 cycles per pixel | 16.00 (R8 sign-off bench) | 16.00 (E8 sign-off bench) | 16.00 (R12 sign-off bench) | 16.00 (R13 sign-off bench) |
| Drain latency | at most 9 cycles | 8 (R8 sign-off bench) | 8 (E8 sign-off bench) | 8 (R12 sign-off bench) | 8 (R13 sign-off bench) |
| Cells | about 48,000 placed | 63,028 placed, 56,340 after synthesis (R8) | 63,491 placed, 55,662 after synthesis (E8) | 64,105 placed with 614 spare and tie cells (R12) | release 1.2's 64,105 in the same places, 57 spares connected (R13) |
| Utilization | 54% | 53.3% in sign-off, 53.34% by `make check-targets` (R8) | 53.46% by `make clip-check-targets` (E8) | 53.70% by `make spare-check-targets` (R12) | 53.70% by `held-check-targets` (R13) |
| Outline | 2:1 rectangle, frozen | die 284.04 x 142.02 um (40,339 um2), core 275.40 x 137.70 um (R8) | unchanged, with ports, pins and pin order, by the sign-off frozen check (E8) | unchanged, with ports, pins and pin order, by the sign-off frozen check (R12) | unchanged, with ports, pins, pin order and every base layer, by the sign-off frozen check (R13) |
| SLVT share | at most 32% of cells | 15.7%, 9,904 of 63,028 cells (R8) | 15.7%, 9,991 of 63,491 cells (E8) | 15.6%, 9,991 of 64,105 cells (R12) | 15.6%, 9,991 of 64,105 cells (R13) |
| Static drop | 3% per rail | 1.03% (7.22 mV) on VDD, 0.97% on VSS, at 73.2 mW (R8) | 1.02% (7.15 mV) on VDD, 0.96% on VSS, at 73.1 mW (E8 sign-off) | 1.03% (7.19 mV) on VDD, 0.96% on VSS, at 73.1 mW (R12 sign-off) | 1.02% (7.15 mV) on VDD, 0.96% on VSS, at 73.0 mW (R13 sign-off) |
| Clock slew | 60 ps | 24.9 ps at TT at register clock pins in sign-off, 59.1 / 44.7 / 40.3 ps at SS / TT / FF at every tree pin in both modes by `flow/clock_slew.tcl` (R8) | 24.9 ps at TT at register clock pins in sign-off, 59.0 / 44.0 / 39.8 ps at SS / TT / FF at every tree pin in both modes by `make clip-check-clock-slew` (E8) | 25.0 ps at TT at register clock pins in sign-off, 58.8 / 44.3 / 39.8 ps at SS / TT / FF at every tree pin in both modes by `make spare-check-clock-slew` (R12) | 27.0 ps at TT at register clock pins in sign-off, 54.7 / 43.7 / 39.3 ps at SS / TT / FF at every tree pin in both modes by `held-check-clock-slew` (R13) |
| Clock insertion | at most 350 ps mean at SS (plan) | 406.9 ps mean after the tree stage, 357.7 ps extracted at SS, not met (R8) | release 1.0's tree, the new leaf one buffer below a drain leaf (E8) | release 1.1's tree, 358.1 ps mean extracted at SS; the spare flops and clock gates are on no clock (R12) | release 1.2's tree, 358.3 ps mean extracted at SS; the copy flops' four clock gates on existing leaves (H9) |
| SRAM clock lead | about 60 ps at SS | 51.4 to 67.8 ps at SS, 26.4 to 34.1 ps at FF after the tree (R8) | release 1.0's tree, SRAM leaves not touched (E8) | release 1.1's tree (R12 frozen clock tree) | release 1.2's tree (R13 frozen clock tree) |
| Port register skew | 30 ps from the mean (sign-off 44.4 ps) | 24.3 ps at SS, 17.0 ps at TT, 13.8 ps at FF (R8) | 25.3 ps at SS, 20.4 ps at TT, 17.6 ps at FF (E8 sign-off) | 26.2 ps at SS, 21.5 ps at TT, 18.7 ps at FF (R12 sign-off) | 26.0 ps at SS, 21.1 ps at TT, 18.4 ps at FF (R13 sign-off) |
| Electrical | library slew and capacitance | no pin over (R8) | no pin over (E8 sign-off) | no pin over (R12 sign-off) | no pin over (R13 sign-off) |
| Detailed routing | no marker | 0 after the eighth pass and after the ECO's reroute, no judged deck marker (R8) | 0 after the eighth pass of the whole-block route, no judged deck marker (E8) | 0 after the whole-block route, no judged deck marker (R12); a route of the tie nets alone failed (SP1 to SP3) | 0 after the whole-block route, no judged deck marker (R13); routes of the touched nets alone failed (H2 to H4) |
| Frozen figures | release 1.1: at most 700 added, 0 moved; release 1.2: at most 614 added, 0 moved, netlist and logic kept; release 1.3: none added, removed, resized or moved, base layers kept | - | 569 added, 0 moved (E8 sign-off) | 614 added, 0 moved, removed or resized, 32,978 nets rerouted (R12 sign-off) | 0 added, removed, resized or moved; base layers and V7 to M9 kept, 13 masks replaced; 32,393 nets rerouted (R13 sign-off) |
| Spare cells | 0.8 to 1.5% of release 1.1's cells, within the plan's reach (release 1.2) | - | - | 614 in 46 modules, 0.90%; every kind within 28.6 to 30.7 um of every row point (plan 32 um), clock gates 128.5 um (plan 130 um); the held copy's groups met; every input tied, no output loaded (R12 `make eco-spare-check`) | 57 used, the 557 left on their tie nets (R13 `make eco-held-check`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks (R8, R10, R11, R12, R13, I2) | SIGNOFF PASS with the release bars, 30 checks (E8, R11, R12, R13, I2) | SIGNOFF PASS with the release bars, 30 checks (R12, R13, I2) | SIGNOFF PASS with the release bars, 30 checks (H9, R13, I2) |

Release 1.0's figures come from run R8, one `make signoff THREADS=12` in a
clean clone at commit fcbdae5. Runs R10 (cc7dd04), R11 (733ff92) and R12
reproduced them. Release 1.1's figures come from run E8 (`make eco-clip
eco-clip-views THREADS=12` at 97e06f3 on R10's clone), its record run, its
release run at 52240ac and `make eco-clip-checks`, and R11 and R12 rebuilt
the same database with the same sign-off figures. Release 1.2's figures come
from run R12 ([record](runs/r12_closing.rst)): a clean clone with an empty
build folder, built in three make invocations and signed off by `make
signoff THREADS=12` at commit 448088d, with the floorplan check rerun at 1f3f499. Release 1.3's figures come
from run R13 ([record](runs/r13_signoff.rst)), `make signoff THREADS=12`
at commit eca601f, which built release 1.3 and signed off all four
releases. They equal those of the development run H9 ([record](runs/h1_held_build.rst)). Run I2
([record](runs/i2_signoff.rst)) gave every sign-off and own-check figure
of the four releases again, and the same layout pictures. The SRAM figures
rest on the kit's typical-only macro view and are estimates.

## Status

All four releases are signed off by one invocation from an empty build
folder: in run I2 ([record](runs/i2_signoff.rst)) `make signoff
THREADS=12` at commit 7949500 exited 0 in 18,459 s (5 h 8 min), with
SIGNOFF PASS and the release bars for `lse` (29 checks), `lse_clip` (30),
`lse_spare` (30) and `lse_held` (30), and every own check of each release
passing. Release 1.3, the metal change for the held wafers, is declared at
eca601f ([run R13](runs/r13_signoff.rst)), release 1.2, whose base layers
release 1.3 keeps, at 448088d ([run R12](runs/r12_closing.rst)), release
1.1 at 733ff92 ([run R11](runs/r11_closing.rst)) and release 1.0 at
fcbdae5 ([run R8](runs/r8_closing.rst)). Commits after 7949500 change
documents and run records only. How each release closed is told in [the plan,
Closure](doc/plan.rst#closure).

Closed: the specification and interface, the reference model, the full-size
RTL (frozen at 305c670, one later change in c54af21), the testbench, the
constraints, the flow from synthesis to GDS with its ECO stage and threshold
swap, the hand-off views, the integration notes, release 1.1's ECO,
release 1.2's spare cells, and release 1.3's specification, RTL patch,
bench, metal change, route stage and declaration.

Open (none of these stands against a sign-off check):

- A route of only the touched nets is not proven on this block: for release 1.3 the router's incremental route stopped on DRT-1231 and, once clean, crashed writing back (H2), the route with neighbours cleared stopped on DRT-1231 (H4) and the special-net route left 4 checker markers (H3), so release 1.3 routes every signal wire again and replaces 13 metal and via masks ([runs H1 to H9](runs/h1_held_build.rst), [run H3](runs/h3_held_special.rst)); release 1.2's tie nets failed the same way ([runs SP1 to SP4](runs/sp1_spare_route.rst)).
- The 1.3 bench has listed weaknesses, among them no run that checks the edge at which `TILES` counts a marker, on which the read sequence rests ([tests, Weaknesses of the 1.3 bench](tests/README.md#weaknesses-of-the-13-bench)).
- After release 1.3 the spares left reach the north band's top rows less well than the plan's 32 um (inverters 51.4 um, buffers 57.2 um, flops 40.9 um) ([integration notes, Release 1.3](doc/integration.rst#release-1-3)).
- Release 1.3's copy flops are in the clock modules near the register file, not in the hold modules at the count that the spare plan drew, and their clock gates sit on the nearest ungated leaves, not on the count's leaf; the hold modules' build missed setup by 216 ps ([run H1](runs/h1_held_build.rst)).
- Setup at SS is +3.22 ps in release 1.2 and +3.92 ps in release 1.3, and hold at FF +5.29 and +4.52 ps, all moved by the whole-block reroutes ([runs SP1 to SP4](runs/sp1_spare_route.rst), [run H9](runs/h1_held_build.rst)).
- Release 1.1 routes every signal wire again, and study E9's held-net route failed sign-off in E10 ([runs E9 and E10](runs/e9_held_route.rst)).
- Release 1.1's hold at FF, +3.72 ps, is under the threshold swap's 4 ps floor ([runs E5 to E8](runs/e5_eco.rst)).
- The 1.1 bench's pinned sampling edge assumes a simulation without delays, and reads that follow another access at once are held to their window only ([tests, Weaknesses of the 1.1 bench](tests/README.md#weaknesses-of-the-11-bench)).
- The seed-2 mutant probe's survivor `tiles_q[13]` is reached only by `make bench-long`; the other, `lse_select.sv:65`, is proven equivalent by `make check-mutant-select` ([tests, Mutants of release 1.1](tests/README.md#mutants-of-release-11)).
- CI failed once under load on the sign-off command's mutant runner ([the plan, Continuous integration](doc/plan.rst#continuous-integration)).
- Mean clock insertion is 406.9 ps at SS against the plan's 350 ps ([run R7](runs/r7_closing.rst)).
- A second pass of the ECO stage loses setup in its reroute ([run R7V](runs/r7v_threshold_swap.rst)).
- ABC maps the lane adder as a ripple of MAJ cells ([runs N1 to N3](runs/rtl_names.rst)).
- Scan chains are 980 to 1,418 flops long ([the plan, Open items](doc/plan.rst#open-items)).
- Weaknesses of the own checks and repeated script pieces ([the plan, Open items](doc/plan.rst#open-items)).

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact Python reference model and the table generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench stimulus and expected streams, with their generator, the bad copies of the release 1.1 and 1.3 bench probes and of the spare cell check |
| `tests/xreset/`, `tests/scan_shift/`, `tests/scan_capture/` | reset, scan shift and scan capture checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis, floorplan, power grid, slices, placement, clock tree, routing, ECO, views and target checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table, run records and layout pictures |
| `eco/clip/` | release 1.1: RTL, testbench and model patches, the bench list, and the ECO stages (cone copy, placement, repair, routing, picture); `eco/clip/held/` the held-net route study (run E9) |
| `eco/spare/` | release 1.2: the spare cell plan, placement, route, check and the held-route study (runs SP1 to SP3) |
| `eco/held/` | release 1.3: RTL, testbench and model patches, the bench list, the list of spares taken and the metal change (patch, route, picture); `eco/held/special/` the special-net route study (run H3) |

## Use

The tools are OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog 13,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is required. The ASAP7 platform files are read in place
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, documents, sign-off function checks (lock, design, bench, coverage, mutants), the room mutant proof, the flow through placement, the early sign-off run and the floorplan check, for release 1.1 the patched model's tests and `signoff run signoff/lse_clip.toml --only lock,design,bench`, for release 1.2 its configuration read whole and `signoff run signoff/lse_spare.toml --only lock,design`, and for release 1.3 the patched model's tests and `signoff run signoff/lse_held.toml --only lock,design,bench`; also the sign-off inputs check |
| `make bench` | every bench run in Verilator |
| `make place` | synthesis, floorplan and placement into `build/lse/` |
| `make gds` | clock tree, shift hold repair, global and detailed routing, the ECO stage, the threshold swap, fill and GDS |
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC from the final database |
| `make report-scan-en` | slack of the `scan_en` budget at each clock's registers at SS and FF, on the views (integration notes) |
| `make bench-long` | the counter limit run (about 4 minutes, outside CI) |
| `make eco-clip` | release 1.1: the patched copy, its synthesis and the ECO on release 1.0's final database into `build/lse_clip/`, with `eco.png` |
| `make eco-clip-views` | release 1.1's hand-off views in `build/lse_clip/views/` |
| `make eco-clip-bench`, `make eco-clip-model` | the patched bench's eleven runs, the patched model's tests |
| `make eco-clip-checks` | the own checks on release 1.1 |
| `make eco-clip-bench-probes` | the patched bench on three bad copies of the patched RTL (`tests/cases/clip_*.patch`), each of which must fail its run with its check's message (about 14 minutes, outside CI) |
| `make eco-clip-held` | study (run E9): the ECO's route of the touched nets only, every other net held, into `build/lse_clip/held/`; release 1.1's databases are not touched |
| `make eco-spare` | release 1.2: the spare cells as an ECO on release 1.1's final database, into `build/lse_spare/` |
| `make eco-spare-views` | release 1.2's hand-off views |
| `make eco-spare-checks` | the own checks on release 1.2: the spare cell check and its refused copy, and release 1.1's checks on release 1.2's database |
| `make eco-spare-held` | study (runs SP1 to SP3): the tie nets alone routed with every other wire held, in `build/lse_spare/held/` |
| `make eco-held` | release 1.3: the patched copy, its synthesis and the metal change on release 1.2's final database into `build/lse_held/`, with `held.png`; `HELD_ROUTE_MODE=incremental` or `neighbours` routes only the touched nets (runs H2, H4) |
| `make eco-held-views` | release 1.3's hand-off views |
| `make eco-held-bench`, `make eco-held-model` | the patched bench's twelve runs, the patched model's tests |
| `make eco-held-bench-probes` | the patched bench on fifteen bad copies of the patched RTL (`tests/cases/held_*.patch`), about two hours, outside CI |
| `make eco-held-checks` | the own checks on release 1.3: the spare cell check on the spares left and its two refused copies, and release 1.2's checks on release 1.3's RTL, netlist and database |
| `make eco-held-special` | study (run H3): the touched nets alone routed with every other net special and their line ends padded |
| `make check-mutant-room` | the proof that the room mutant is equivalent |
| `make check-mutant-select` | the proof that the selection's seed-2 survivor (`lse_select.sv:65`) is equivalent, about 4 minutes |
| `make check-signoff-inputs` | a dry run of make that checks that every file a release's sign-off run reads is committed or made by the build targets run before it ([tests, Sign-off inputs](tests/README.md#sign-off-inputs)) |
| `make signoff` | the sign-off inputs check, then the full rebuild of the four releases, one after another. Once a release's views exist, its sign-off run with the release bars (`--release`, which `SIGNOFF_FLAGS=` leaves out) and its own checks start in the background while the next release builds; one sign-off run goes at a time. The start and end of every step go into `build/signoff/times.txt`, and the target fails unless every sign-off run gives SIGNOFF PASS and every own check passes |

The block is flat, so the sign-off command's flat timing is the sign-off
timing.

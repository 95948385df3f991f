# Tests

The self-checking testbench (`tb/lse_tb.sv`) drives the block at its ports
and registers and compares the east stream with the reference model, beat by
beat. Each run is picked with `+test=NAME` and reads its stimulus and
expected beats from `tests/cases/NAME_pix.hex` and `NAME_bev.hex`, which
`tests/cases/make_cases.py` writes. The twelve runs listed in `design.json`
are the bench that the sign-off command repeats on the RTL, on both netlists
and for every mutant. The scripts in this folder cover what those runs
cannot reach.

| Check | Command | What it covers |
| --- | --- | --- |
| Bench | `make bench` | the twelve listed runs on the RTL in Verilator |
| Counter limits | `make bench-long` | `PIXELS` up to its limit and `TILES` through its wrap |
| Reset from X | `make check-xreset` | no control output unknown after reset, RTL and synthesized netlist, in Icarus |
| Scan shift | `make check-scan` | every chain of the stitched netlist shifts with its own clock, traced and simulated |
| Scan capture | `make check-scan-capture` | one functional edge on each clock from a shifted-in state, against the synthesized netlist |
| Release 1.1 bench | `make eco-clip-bench` | the eleven runs of the patched testbench on the patched RTL (Release 1.1 below) |
| Release 1.1 bench probes | `make eco-clip-bench-probes` | three bad copies of the patched RTL, each of which must fail its bench run with the message of the check written for it, and the good copy must pass (Bench probes below) |
| Release 1.1 checks | `make eco-clip-checks` | reset from X on the patched RTL and netlist, scan shift and capture, clock slew, targets, slices, floorplan and views on the ECO's database |
| Release 1.3 bench | `make eco-held-bench` | the twelve runs of the patched testbench on release 1.3's patched RTL (Release 1.3 bench below) |
| Release 1.3 bench probes | `make eco-held-bench-probes` | fifteen bad copies of release 1.3's patched RTL, each of which must fail the `last_clipped` run with the messages of the checks written for it, and the good copy must pass |
| Release 1.3 model | `make eco-held-model` | the model's tests on the patched copy, `LAST_CLIPPED` and `ID` included |
| Spare cells | `make eco-spare-check` | release 1.2's spare cells against their plan on the ECO's final database (Spare cells below) |
| Spare cells refused | `make eco-spare-check-bad` | a broken copy of that database fails the spare check on exactly its two faults |
| Room mutant | `make check-mutant-room` | the drain's surviving mutant proven equivalent to the RTL in Yosys, and a mutant of the same compare that differs refused |
| Sign-off inputs | `make check-signoff-inputs` | every path that a release's sign-off configuration and its design file name is committed or made by the build targets that `make signoff` runs before that release's sign-off, by a dry run of make (`tests/signoff_inputs/run.py`, about a second); the first step of `make signoff` and a CI step |
| Select mutant | `make check-mutant-select` | the selection's surviving mutant proven equivalent to the RTL, given the order of the stage lists that SBY proves, and a mutant of the same OR that differs refused |

## Counter limits

`PIXELS` is held at 0x1FFFF and `TILES` wraps after 0xFFFF. Neither register
can be written, so the only way to their limits is through traffic: 131,071
kept records at 16 cycles each and 65,536 markers with a drain of at least
512 cycles each. The `counters` run takes about 36 million cycles for this
(219 s in Verilator), too long for the listed runs, so `make bench-long`
starts it on its own and CI does not run it.

The run reads `PIXELS` at 0xFFFF, 0x10000, 0x1FFFE and 0x1FFFF and again
three records later. `OVERFLOW` is cleared at the limit and must stay clear,
since only the 32,769th record of a tile sets it. The marker then sets
`PIXELS` to 0, the limited tile drains (its sums are not specified) and a
tile of six records after it is compared with the model. Empty tiles follow
back to back, and `TILES` is read at 0xFFFF, 0 and 1.

The count does not depend on where a record lands. Most records miss the
tile, and the records at the limits land in it, so the drain of the limited
tile has real sums to clear. The `registers` run counts its 32,769 overflow
records the same way.

That overflow check already runs at the floor that the specification sets.
Its 32,769 records at 16 cycles each take 524,304 of the run's 533,635
cycles, and no register write, reset or marker can start the count higher.
In Verilator a cycle costs about the same whatever the lanes do, because
about half of the time goes into the scheduler's trigger evaluation. The idle
lanes save 3% of the instructions (15.15 G against 15.62 G in callgrind)
and no measurable time, so the run still takes 3 to 5 s depending on the
machine's load. The sign-off command's netlist runs take 308 s for one start
on R5's final netlist, against 287 s in R5's own sign-off run.

## Room mutant

The sign-off command's mutant draw on the released design left one survivor,
`rtl/lse_drain.sv:94: u_drain.reserved_q[0] stuck at 1`. It is applied only
where the drain decides whether the egress buffer has room for another read,
in `assign room = reserved_q <= 4'd7;`, which then reads
`{reserved_q[3:1], 1'b1} <= 4'd7`. No bench run can kill it, because it
changes nothing. For a 4-bit value the compare is true exactly when bit 3 is
clear, and bit 0 takes no part in that.

`tests/mutant_room/run.py` proves this on the RTL. It writes a copy of
`lse_drain.sv` in which line 94 is replaced, and fails if the committed file
does not hold that line exactly once. Yosys reads the committed file as gold
and the copy as gate, with `lse_clock_gate` as a blackbox, and runs
`equiv_make`, `equiv_simple`, `equiv_induct` and `equiv_status -assert`.
Before `equiv_make` every internal net loses its name, so the copies are
paired only at the ports and the register outputs, 1,374 bits in all. The
clock gates of the eight buffer entries are merged into one cell each, with
their inputs compared. The induction covers every state in which the
registers of the two copies agree, the reset state included. An unproven
bit, a missing tool or an unparsed result ends in FAIL.

`--mutant bit3_low` holds bit 3 at 0 in the same compare instead, which is a
real difference. With `bev_tready` low, four reads take `reserved_q` to 8
and the RTL stops reading, since the egress buffer holds eight beats. The
mutant's `room` stays true and it issues a fifth read. The target runs both
mutants and fails unless the first is proven and the second is refused.

| Mutant | Line 94 becomes | Result |
| --- | --- | --- |
| `bit0_high` (the survivor) | `assign room = {reserved_q[3:1], 1'b1} <= 4'd7;` | PASS, 1,374 of 1,374 compared bits proven in about 1 s |
| `bit3_low` | `assign room = {1'b0, reserved_q[2:0]} <= 4'd7;` | FAIL, 6 of 1,374 bits unproven at `port_ce`, `write_next_q`, `issue_q[0]` and `reserved_q[3:1]` |

## Select mutant

The `--seed 2` draw on release 1.1 leaves one survivor in the selection,
`rtl/lse_select.sv:65`. The sign-off command describes it as bit 0 of the
value after the `if` stuck at 0 in
`merged_level[8*p +: 8] |= b_level[8*j +: 8]` (pin A of Yosys's `$or`). The
mutated cell belongs to the running list's merge,
`list_q <= merge_top8(list_q, beat_q)`, at rank p = 6 for entry j = 2 of the
beat's list. In RTL terms, when the beat's third entry lands at rank 6, that
rank's level becomes `{merged_level[55:49], 1'b0} | b_level[23:16]` instead
of `merged_level[55:48] | b_level[23:16]`. The OR thus drops bit 0 of what
was merged into rank 6 before it, and keeps the beat entry's own bit 0.

No input can make that visible. When both lists are in descending order of
level, the rank merge puts exactly one entry at each rank, so when beat entry
2 lands at rank 6 nothing else has been merged into `merged_level[55:48]` and
the dropped bit is already 0. Only lists out of order can show the mutant,
and every stage list of the selection is in order: a rank sort fills
`sort_q`, and a merge of two ordered lists gives an ordered list. The
command's proof knows nothing of this order. From arbitrary register values
the two copies do differ, so its proof stops undecided and the mutant stays a
survivor.

`tests/mutant_select/run.py` proves the equivalence in two steps:

1. Order. SBY proves by induction (`smtbmc` with Yices, depth 1) that
   `sort_q`, `half_q`, `beat_q` and `list_q` of the committed RTL hold their
   levels in descending order in every cycle, from a start of zeros and for
   any inputs, resets included. The eight properties stand in
   `select_order.sv`, which is bound into `lse_select`. The clock gates are
   replaced by `clock_gate_load.sv`, in which every register loads in every
   cycle. A gated register that holds keeps its order, so the one induction
   step covers the gated design as well. The step fails unless the model
   holds exactly eight properties.
2. Equivalence. Yosys reads the committed RTL with the same properties as
   assumptions, and a copy in which line 65 is mutated. As in the room
   proof, the copies are paired only at ports and register outputs (1,090
   bits), and `equiv_simple`, `equiv_induct -set-assumes -seq 1` and
   `equiv_status -assert` follow. Without the assumptions this proof leaves
   `list_q[104]` and `list_logit[48]` (bit 0 of rank 6) unproven, as the
   command's proof did.

The merge function serves all four merges (the two group pairs, the half
pair and the running list), so the copy gives it a flag that only the
running list's call sets. The script fails if the RTL holds line 65, the
function header or any of its calls other than exactly once.

`--mutant result_bit0_low` holds bit 0 of the OR's result at 0 instead. That
is a real difference, since an odd level of beat entry 2 at rank 6 becomes
one lower, and the proof refuses it at the same two bits. The refusal also
shows that the assumptions do not exclude every state. The target runs the
survivor with both steps and this mutant with the equivalence step alone, and
fails unless the first is proven and the second is refused.

| Mutant | Line 65 becomes, in the running list's merge only | Result |
| --- | --- | --- |
| `merged_bit0_low` (the survivor) | `merged_level[8*p +: 8] = {merged_level[8*p+1 +: 7], merged_level[8*p] && !(p == 6 && j == 2)} \| b_level[8*j +: 8];` | PASS: order, 8 of 8 properties in 226 s; equivalence, 1,090 of 1,090 compared bits in 19 to 23 s |
| `result_bit0_low` | `merged_level[8*p +: 8] = (merged_level[8*p +: 8] \| b_level[8*j +: 8]) & ~{7'b0, p == 6 && j == 2};` | FAIL, 2 of 1,090 bits unproven at `list_logit[48]` and `list_q[104]` in about 19 s |

The target takes 4 min 30 s, nearly all of it in the order proof, so it is
not part of CI or of the own checks that `make signoff` runs. Note that the
order is proven from a start of zeros. After power-up with random flops the
stage lists can be out of order, but the stage valid bits are reset, every
stage register is loaded from an ordered list before its valid bit lets the
next stage read it, and the ingress numbers a record's beats from 0 after
every reset and every `pix_tlast`. The running list is therefore loaded from
the beat's list before its first merge. That last step rests on the ingress
and is not proven.

### Ranks of the four merges

The survivor's own OR cannot be killed, but the same OR with its result bit
held at 0 can fail at any rank of any of the four merges, and so can its twin
for the first list on line 59. A Python model of the four merges (not kept
in the repository) over the records of the listed runs found 52 of the 144
places on line 65 at which no record changed a kept list. The `selection`
run therefore ends with nine more tiles of 16 records at `SHIFT` 0, one
record for each merge, rank p and entry j up to p. A record keeps eight of 16
neighbouring bins, which fall in the 16 columns of its row. The merge's first
list lies in the lower eight of them and its second list in the upper eight:

| Merge | Bins |
| --- | --- |
| group pair 0 | 0 to 7 and 8 to 15 |
| group pair 1 | 16 to 23 and 24 to 31 |
| half pair | 8 to 15 (half 0) and 16 to 23 (half 1) |
| running list | 24 to 31 (beat 0) and 32 to 39 (beat 1) |

Ranks 0 to p-j-1 come from the first list, ranks p-j to p from the second
and ranks p+1 to 7 from the first again, so entry j of the second list lands
at rank p. The kept logits are odd and two apart, and channel 0 carries
+1 and channel 1 carries -1, so a logit one lower at any rank moves a drained
byte. For example, the record for the running list at p = 6 and j = 2 keeps
four bins of beat 0 at ranks 0 to 3, three bins of beat 1 at ranks 4 to 6
and one more bin of beat 0 at rank 7.

The run grows from 187 records and 6,579 cycles to 331 records and 13,545
cycles (0.05 s to 0.10 s in Verilator), and release 1.1's `tiles` run from
9,880 to 16,839 cycles (0.10 s to 0.14 s). `make bench` takes 4.10 s in all.

## Scan shift

The check writes the stitched netlist from a stage database and traces each
of the nine chains from `scan_in` to `scan_out` through buffers and
inverters. Every chain is then simulated in Icarus with its own clock, and
it must shift with the traced length and polarity. Every scan flop must lie
on exactly one chain.

Spare flops are the one exception. Release 1.2 adds SDFHx1 spare flops that
stay off the chains, with every input tied low, until a fix takes one into
use. A scan flop whose instance name starts with `spare_` and which no chain
reaches is therefore left out, and the check prints how many on one line.
A spare flop that a later ECO stitches into a chain is traced and simulated
like any other. Releases 1.0 and 1.1 have no spare cells, so nothing is left
out there and their results are unchanged.

| Database | Result |
| --- | --- |
| release 1.1, final | 0 spare flops left out, 9,647 of 9,647 scan flops on the chains, 9 chains pass, PASS |
| trial database of release 1.2 with the west modules at x = 29.6 um (Spare cells below) | 112 spare flops left out, 9,647 of 9,647 on the chains, 9 chains pass, PASS |
| the same trial, check without the rule | 112 of 9,759 scan flops lie on no chain, FAIL |

## Scan capture

The check writes the stitched netlist from a stage database, traces the nine
chains as the shift check does, and then runs two Icarus simulations:

1. The stitched netlist with the kit's cell models. A random state is
   shifted into every chain with both clocks, `scan_en` is low for exactly
   one cycle with one rising edge of `clk` or of `apb_pclk`, and the captured
   state is shifted out while the next state is shifted in.
2. The synthesized netlist, whose flops are replaced by a model that the
   testbench can load. It gets the same state and the same inputs and takes
   the same single edge.

Every register of the stitched netlist must capture what the synthesized
netlist computes. The primary outputs and the SRAM pins (`ce_in`, `we_in`,
`addr_in`, `wd_in`) before the edge, and the number of SRAM clock edges in
the capture cycle, must be equal too. An unknown value in either simulation
fails. A first pattern is shifted in and out without a capture, which checks
the load and unload mapping on its own.

| Capture | Clock | Start state |
| --- | --- | --- |
| 0 | `clk` | random |
| 1 | `clk` | random, both reset synchronizers released and both reset pins high |
| 2 | `apb_pclk` | as capture 1 |
| 3 | `clk` | as capture 1 |
| 4 | `apb_pclk` | random |

The SRAM arrays are not on any chain. Both simulations replace each SRAM
with a stand-in whose read data is a random word chosen for each capture,
so the lanes capture the same read data in both. What the stand-in cannot
show is the array itself: the write and the read of the next cycle are left
to the bench and to the sign-off command's netlist runs. With a random load
the core is held in its synchronous reset about half the time, which hides
most of the data path, so three of the five captures start with the reset
synchronizers released.

Icarus needs about 180 ms per shift cycle for the whole netlist, because
every shift moves half the flops and the functional logic behind them. The
script therefore puts a hold between each net of the chain path and its
loads off the path (9,650 nets on R5). The holds are closed while `scan_en`
is high and open in the capture cycle, so the edge sees exactly the
netlist's logic while the functional logic stays still during shift. This
halves the run time. `--no-hold` leaves them out.

By default the script takes the database with the highest stage number in
`--stages`, so a later rerun of placement does not replace the routed
database under test. `SCAN_ODB` picks another one.

Results on a copy of run R5's `6_final.odb` against R5's `synth.v`:

| Item | Result |
| --- | --- |
| registers | 9,628 in both netlists, 9,590 on `clk` (chains 0 to 7), 38 on `apb_pclk` (chain 8) |
| shift only | 9,628 of 9,628 unloaded as loaded |
| captures 0 to 4 | 9,628 of 9,628 registers as the reference in each, outputs and SRAM pins equal |
| registers changed by the edge | 669, 1,769, 10, 1,399 and 14 |
| run time | 8,398 shift and capture cycles, 699 s of simulation, 722 s in all |
| without holds | an earlier run of the same patterns captured the same states in 1,501 s of simulation |

The APB side changes only 10 and 14 of its 38 registers in its two edges, so
its logic is sampled more thinly than the core's. Only one edge is
taken from each state, so sequences that need several functional cycles
between shifts are not covered. Timing is not part of the check: every cell
has zero delay and the flops switch 10 ps after their clock.

Spare flops that no chain reaches are left out by name, as in the shift
check. The synthesized netlist has no spare cells, so the register sets of
the two netlists would differ otherwise. The spare cells stay in the
stitched simulation, clocked and fed from their tie nets, and their outputs
are unconnected (the spare check holds them so).

| Database, against release 1.1's `synth.v` | Result |
| --- | --- |
| release 1.1, final | 0 spare flops left out, 9,647 registers in both netlists, shift only and captures 0 to 4 pass, PASS (1,055 s of simulation) |
| trial database of release 1.2 with the west modules at x = 29.6 um (Spare cells below) | 112 spare flops left out, the same 9,647 registers and the same changed counts (2,751, 2,314, 14, 2,090 and 15), PASS (907 s) |
| the same trial, check without the rule | `112 scan flops lie on no chain, or a flop lies on two`, FAIL |

Release 1.3 builds `u_drain.clipped_last_q` from 14 spare flops, and in layout
they keep their spare names (`spare_hold_00_flop_2` and the others). The
synthesized netlist has the register under its own name, so we pair the two
with `--rename FILE`. The file is a JSON object from layout instance name to
reference instance name, with the names as the netlists spell them but
without the Verilog escape:

```
{
 "spare_hold_00_flop_2": "u_drain.clipped_last_q[0]_reg",
 "spare_hold_01_flop_4": "u_drain.clipped_last_q[1]_reg"
}
```

A leading backslash is accepted as well, since Verilog reads `\name` and
`name` as one identifier. The bracket escape of OpenDB
(`clipped_last_q\[0\]_reg`) is not, and such a name fails as unknown. The
patch stage of release 1.3 writes the map from the committed spare list, and
the check renames nothing that the file does not name. The file fails the
check when it is missing, empty, not a JSON object or holds no names, when a
key is given twice, when a key is not a scan flop on a chain of the layout or
a value is not a register of the reference, and when two layout registers
would end up with one name. The map carries no polarity. Each copy flop holds
its count bit in true polarity, because the patch puts the inverter of an
inverted sum net in front of D, so pairing by name is enough.

| Database | Map | Result |
| --- | --- | --- |
| release 1.3, patched and not routed (`1_patch.odb`), against release 1.3's `synth.v` | none | `registers differ: 14 only in the stitched netlist (spare_hold_00_flop_0, ...), 14 only in the reference (\u_drain.clipped_last_q[0]_reg, ...)`, FAIL in 12 s |
| the same | the patch stage's map | 104 spare flops left out, 9,661 registers in both netlists, shift only and captures 0 to 4 pass (3,285, 2,457, 13, 2,298 and 18 changed), PASS (999 s of simulation) |
| the same | the map with bits 3 and 4 swapped | capture 0 fails on `clipped_last_q[3]` (expected 1, captured 0) and `clipped_last_q[4]` (expected 0, captured 1), the others pass, FAIL (971 s) |
| the same, from its written netlist (`--netlist`) | missing, empty, `{}`, a list, an unknown key, a value in OpenDB's escape, one value twice, a value that a layout register already has, a key twice, one key with and without its escape, an empty path | each ends in FAIL with its own message before any simulation |
| release 1.2, final, against release 1.1's `synth.v` | none | 118 spare flops left out, 9,647 registers, the same changed counts as the trial above, PASS (958 s) |

The copy flops take an edge only while `u_drain.draining_q` is low. With
`--seed 1` that holds in captures 0 and 1 (capture 3 starts with it high),
so the copy's load is checked in two edges. A swap of two bits is caught
only when the two sums differ in one of them, as bits 3 and 4 do in
capture 0.

## Sign-off inputs

`make signoff` starts each release's sign-off run once that release's build
targets have ended, while the project's own checks of the release start
beside it. `tests/signoff_inputs/run.py` reads each release's sign-off
configuration and the design file that it names, takes every string in them
that has the form of a path, and passes it only if it is in the tree or, for
a path under `build/`, if a dry run of make (`make -n --debug=v`) on the
build targets of that release and of the releases before it lists it. A path
inside a patched copy counts as made when the copy's `applied` marker is
listed and the path's source is in the tree, since one rule writes the whole
copy.

What it does not cover: it reads make's dependency graph, not a build, so a
rule that lists a file but fails to write it passes here; a file that a
stage writes without a rule that names it makes the dry run stop, which
fails the check (as the slice record did); and it does not look at files
that the own checks rewrite while a sign-off run reads them.

## Seen to fail

| Check | Bad input | Result |
| --- | --- | --- |
| `registers` overflow | copies of the RTL in `/tmp` with the bound at 32,767 and at 32,769 records | `STATUS` reads 0x9 where 0x8 is expected at 32,768 records, and 0x8 where 0x9 is expected at 32,769, at the same cycles as before the change |
| `counters` | copies of the RTL that limit `PIXELS` at 0x1FFFE, let it wrap past 0x1FFFF, or hold `TILES` at 0xFFFF | `PIXELS` reads 0x1FFFE and then 0x00002 where 0x1FFFF is expected; `TILES` reads 0xFFFF where 0 and 1 are expected |
| scan capture | a copy of the stitched R5 netlist with the XNOR2 that drives `g_lane[15].u_lane.product_q[4]` made an XOR2 | captures 0 and 1 fail on that register alone (expected 1, captured 0), the others pass, the check ends in FAIL |
| `selection`, last tile | a copy of the RTL in `/tmp` with `u_select.half_q[1]` bit 35 held at 1 (bit 0 of the bin at rank 5 of the upper half list) | 8 beats of tile 5 fail, since rows 1 and 3 put the update of cell 24 into cell 25 and that of cell 54 into cell 55. The same copy passes the run without this tile. |
| release 1.1 sampling edge and window | three bad copies of the patched RTL (Bench probes below) | each fails its run with the expected message, and the good copy passes |
| release 1.3 `LAST_CLIPPED` checks | fifteen bad copies of release 1.3's patched RTL (Release 1.3 bench below) | each fails the `last_clipped` run with its expected messages, and the good copy passes |
| room mutant proof | the same proof against `reserved_q[3]` held at 0 in the room compare (`--mutant bit3_low`) | `mutant_room bit3_low: FAIL (6 of 1374 compared bits unproven at issue_q, port_ce, reserved_q, write_next_q, 2.1 s)`, exit status 1 |
| spare check | release 1.1's final database, which has no spare cells | `spare check: FAIL (16 misses: count, tie nets, tie outputs, share, ...)` with ten reach misses and both groups, exit status 1 |
| spare check | a copy of the trial database of release 1.2 written by `tests/cases/spare_bad.py` (Spare cells below) | `spare check: FAIL (2 misses: inputs, outputs)`, exit status 1 |
| spare check, used mode | two copies of release 1.3's database written by `tests/cases/held_spare_bad.py`, one with an unused spare's input off its tie net, one with a used copy flop's scan enable back on its tie net | `spare check: FAIL (1 misses: inputs)` and `spare check: FAIL (1 misses: used)`, each exit status 1 (`make eco-held-check-bad`) |
| reset from X, release 1.3 | `tests/xreset/run.py --release 1.3` on release 1.1's patched RTL | `XRESET FAIL with 2 errors` (`ID` and the read of 0x018), exit status 1 |
| sign-off inputs | the tree with release 1.3's build rules as they were at commit 6d49a5c, whose `eco-held` did not make the patched copy or its synthesis | `lse_held: FAIL, 18 of 28 named paths missing` (the fifteen RTL files, the bench and the model of `build/lse_held/src/`, and `build/lse_held/synth.v`), `signoff inputs: FAIL (18 misses)`, exit status 1 |
| sign-off inputs | the tree with the placement rule as it was at commit 6d49a5c, which did not name the slice record `build/lse/slices.json` that the place stage writes and release 1.2's spare placement reads | `signoff inputs: FAIL (make -n ... exited 2: make: *** No rule to make target 'build/lse/slices.json', needed by 'build/lse_spare/stamps/place'.  Stop.)`, exit status 1 |
| select mutant proof | the same proof against bit 0 of the OR's result held at 0 (`--mutant result_bit0_low --equivalence-only`) | `mutant_select result_bit0_low: FAIL (2 of 1090 compared bits unproven at list_logit[48], list_q[104], 18.7 s)`, exit status 1 |
| select order proof | the order step run by hand on the `result_bit0_low` copy in place of the committed RTL | SBY's induction step fails on the order of `list_q` after 4 s (`DONE (UNKNOWN, rc=4)`), which the script takes as FAIL |
| `selection`, merge ranks | copies of the RTL in `/tmp` with bit 0 of the OR's result held at 0 on line 65, and on line 59, at each rank and entry of each of the four merges (288 mutants, picked at run time) | all 288 fail the run. With the case files from before the merge-rank tiles, 84 of the 144 on line 65 and 85 of the 144 on line 59 passed it. `result_bit0_low` fails 8 beats of tile 14 (cells 60, 61, 188 and 190) |

## Release 1.1

Release 1.1 adds the read-only register `CLIPPED` at 0x014. It counts the
bytes at -128 or 127 in the beats of the current tile taken on the east
stream, and `ID` reads version 2. The 1.0 sources stay frozen.
`eco/clip/bench.patch` brings the testbench, the model and the case generator
to 1.1 in the patched copy that `make eco-clip-src` writes under
`build/lse_clip/src`, and `eco/clip/design.json` lists the runs that sign-off
repeats for 1.1. `make eco-clip-bench` runs them on the patched RTL, and
`make eco-clip-model` runs the model's tests on the copy.

A change to `bench.patch` makes `make` synthesize the patched copy again,
because the synthesis stamp reads every patch, but synthesis reads only the
RTL. After the sampling checks went in, `build/lse_clip/synth.v` came out
byte for byte as before (sha256 a0070a18...6e15bbbc), so the ECO stages,
whose stamps read the netlist's content, are not redone.

The patched testbench expects `ID` = 0x4C534502 and takes 0x024 as an
unmapped address in place of 0x014. It keeps its own count of the full-scale
bytes in the beats that it sees taken, as the count stands after every core
edge, and sets it to 0 at each accepted marker and at edge E+3 of a core
reset. Every read of `CLIPPED` in every run is checked against that count at
the edges where the read may be sampled (Sampling edge below). Most runs
read `CLIPPED` during a drain while the bus would otherwise be idle, and
every run reads it once at the end, which gives the last tile's whole count.

### Sampling edge

The core samples an access to a core register at a core edge S and returns
the register as it stood after edge S-1. Let A be the APB edge that ends the
setup phase and P the APB edge at which `apb_pready` rises, which the bench
takes from the time of its rising edge. For every access to a core register
that ends without `apb_pslverr`, the bench works out the edges at which S
may fall:

| Access | S |
| --- | --- |
| pinned: A comes at least 3 + ceil(5 Tclk / Tapb) APB edges after the P of the access before it (4 edges with `clk` at 888 ps, 11 at 16 ns), and neither reset pin was low since that P | the fourth core edge after A |
| any other | any core edge from the fourth after A to the last before APB edge P-2 |

The interface also allows the fifth edge for a pinned access, when the first
synchronizer stage misses the request. No stage misses in a simulation
without delays, as in Verilator on the RTL and in the sign-off command's
netlist runs (Liberty cells with no delay), so the bench takes the fourth
edge alone. Every access counts as the access before, whatever its outcome,
except one to `ID`, which the APB side answers itself. This leaves some
accesses unpinned that the interface would pin, and none the other way.

An access fails when its window is empty, that is, when `apb_pready` rose
so early that the fourth core edge after A does not come before APB edge
P-2. This applies to every core register in every run. A `CLIPPED` read
fails when no edge S of its window gives the value read. A `STATUS` read in
the clipping run fails when `DRAINING` fits no edge S of its window, since
it must be low exactly when the last beat was taken at an edge before S.

With `clk` at 888 ps the window of an unpinned access is eight core edges
wide, so such a read cannot tell a count one edge early from a correct one.
The clipping run therefore sets up each read of its drain loops and of the
marker steps one APB cycle later than the bus would allow (`read_pinned` in
the bench), which pins it, while the reads made until a held last beat comes
up stay back to back and are held to the window. A pinned read is sharp when
a sampling edge one earlier or one later would have returned another value.
A count that runs one edge early or late fails on every sharp read.

### Clipping run

The `clipping` run takes its stimulus from `tests/cases/clipping_pix.hex` and
`clipping_bev.hex`. They are written by the patched generator
(`python3 build/lse_clip/src/tests/cases/make_cases.py -o tests/cases clipping`
after `make eco-clip-src`), which also writes every 1.0 case file byte for
byte as before. The extra value of each segment holds the model's count for
its tile, so the run compares the register with the model as well as with
its own count.

Most tiles use 32 records of eight equal logits. Each record gives weight 32
to the eight cells of half a row, and a feature f leaves 32f in the
accumulator. With every feature at magnitude 4 or more, all 8,192 bytes are
at full scale at `SHIFT` 0. The features include 127, -128, 126, -127, 64,
-64, 63, -63, 8, -8, 7 and -7, which fall on either side of the limits at
`SHIFT` 1, 4 and 5.

| Part | Stimulus | Checked |
| --- | --- | --- |
| ID and reset value | first reads after both resets | `ID` 0x4C534502, `CLIPPED` 0 |
| `SHIFT` | one tile drained at `SHIFT` 0, 1, 4, 5 and 6 | two pinned reads of `CLIPPED` to each `STATUS` read during each drain, and the whole count (8,192, 6,872, 3,936, 632 and 0) once `STATUS` shows `DRAINING` low |
| held beats | the tile at `SHIFT` 4 with `bev_tready` high 40% of cycles, and two beats with full-scale bytes held for about 200 cycles each | reads while a beat waits return the model's count of the beats before it, and the whole count takes each held beat once |
| `DRAINING` | the last beat of three tiles held and released 2 and 1 edges before S4, or 1 edge after it, of a `STATUS` read | `DRAINING` reads 0 exactly when the last beat was taken before S |
| marker after the last beat | seven tiles of two records, each with full-scale bytes in its last beat, and the next marker waiting; the last beat is released from 2 edges before to 3 edges after S4 of a `CLIPPED` read | the marker is accepted one edge after the last beat, and the reads return the new tile's 0, the whole tile and the tile without its last beat, each at least once |
| core reset | a core reset once 200 beats of a tile are taken, then a tile at `SHIFT` 1 | `CLIPPED` reads 0 after the reset, and the next tile counts from 0 |
| APB reset | an APB reset after a drain and another during a drain | the count is unchanged and the drain goes on counting |
| writes | writes to `CLIPPED` (one of them during a drain), `ID`, `PIXELS` and `TILES` | each ends without `apb_pslverr` and no register changes |
| random records | 24 records drained two steps below the fitting `SHIFT` | whole count, with sums of several updates rounding onto the limits |

The run also fails when fewer than 12 of its pinned reads are sharp. On the
RTL it makes 96 reads of `CLIPPED`, 58 of them pinned and 15 sharp. Over
`+seed` 1 to 8, which moves the parts of the run with `bev_tready` at random,
it stays at 14 to 16 sharp reads.

### Eleven runs

The sign-off command takes at most twelve runs, and release 1.0 uses all of
them. The `selection`, `geometry` and `inflight` runs call the same task, so
for 1.1 they become one run, `tiles`, which loads their case files in turn.
Before the second and the third case the run applies both resets at their
minimum length, as at the start of a run, so each case starts with cleared
memories, `SHIFT` 0 and the stream idle. The only difference from three
separate runs is that the second and third cases start from the state that
the case before left instead of from random flops, and every run still
starts from random flops once. `+test=selection`, `+test=geometry` and
`+test=inflight` still run alone. This leaves one of the twelve places free.

| Run | Result | Time |
| --- | --- | --- |
| `workload` | pass | 0.06 s |
| `tiles` | pass | 0.11 s |
| `tile_edges` | pass | 0.07 s |
| `backpressure` | pass | 0.10 s |
| `framing` | pass | 0.04 s |
| `core_reset` | pass | 0.68 s |
| `apb_reset` | pass | 0.07 s |
| `both_resets` | pass | 0.09 s |
| `registers` | pass | 3.96 s |
| `random`, seed 1 | pass | 0.10 s |
| `clipping` | pass | 0.26 s |
| all runs | pass | 5.56 s |

The times were taken one run after another on a machine at a load average
of about 7, and a second pass gave 6.18 s in all, with `registers` at
4.71 s. The pinned reads and the second `CLIPPED` read of each drain loop
lengthen the clipping run to 20,522 core cycles from 19,497.

### Mutants of release 1.1

Release 1.1's sign-off run (`--release` at 52240ac, run E8) caught 30 of
30 mutants (two more proved equivalent by the command) and 20 of 20 in the
control draw (one proved equivalent, one set aside), with coverage at 100%
of lines and branches. In run R11 (one `make signoff` at 733ff92) both
sign-offs drew 30 mutants and 20 in the control draw and caught 29 of 30
and 20 of 20 (one more proved equivalent by the command in each draw, one
control mutant set aside); the survivor in both is the room mutant
(`u_drain.reserved_q[0]` held at 1), which `make check-mutant-room` proves
equivalent, and the mutants check passed in both. A development run of `signoff run
signoff/lse_clip.toml --only lock,design,bench,coverage,mutants` on the same
patched RTL (commit bd1661b) caught 29 of 30 and 20 of 20; the command
proved one more mutant equivalent in each draw. Its survivor is
the room mutant of release 1.0 (`u_drain.reserved_q[0]` held at 1, line 103
of the patched `lse_drain.sv`), which `make check-mutant-room` proves
equivalent (Room mutant above). With the sampling checks in the bench,
`signoff run signoff/lse_clip.toml --only coverage,mutants -j 2` gave the
same draws and verdicts: coverage passed, 29 of 30 caught with the room
mutant surviving and one proved equivalent, and 20 of 20 in the control
draw with one proved equivalent and one set aside. The draw holds no mutant
of the new count. Two mutants of it written by hand were run as probes with `make
eco-clip-bench`:

| Mutant | Caught by |
| --- | --- |
| a read returns `clipped_q` alone, without the taken beat's count | `tiles`, `clipping` |
| a marker leaves the taken beat's count in place | `clipping` |

On the earlier one-step count a second draw, `--seed 2`, was run as a
probe: 29 of 30 and 19 of 20, with one mutant of the count (`beat_taken`
held at 0 as its load condition) caught by `random`. The same draw on the
two-step count (`signoff run signoff/lse_clip.toml --only
design,bench,mutants --seed 2`) gives the same figures and the same two
survivors, both in release 1.0's logic:

| Mutant | Why it survives |
| --- | --- |
| `lse_select.sv:65`, bit 0 of the merged level OR held at 0 | equivalent: it drops bit 0 of rank 6 before the beat's entry 2 is merged there, which is always 0 for ordered lists; proven by `make check-mutant-select` (Select mutant above) |
| `lse_apb.sv:257`, `tiles_q[13]` held at 0 | `TILES` reaches bit 13 after 8,192 markers, which only `make bench-long` drives (it reads `TILES` through its wrap), not the listed runs. `TILES` cannot be written and every marker costs a drain of at least 512 cycles, so a run to bit 13 takes at least 4.2 million cycles, about 25 s at the `counters` run's rate, against 40 s for all listed runs together |

### Bench probes

`make eco-clip-bench-probes` shows that the sampling checks catch the faults
that they were written for. Each `tests/cases/clip_*.patch` is a small patch
on the patched RTL. Its first lines describe the fault and name the run that
must fail (`Run:`) and a text of the check's message (`Expect:`), and
`patch` skips them. The target applies each patch to a copy of the patched
RTL under `build/lse_clip/probes/`, builds the patched testbench on it and
runs the named run on that copy and on the good one. It passes only when the
good copy passes and the bad copy's log holds a `BENCH FAIL` line with the
text and no `BENCH PASS`, so a bad copy that fails for another reason alone
counts as a miss. A fourth patch that changed only a comment, tried once and
not kept, gave `clip_noop test=clipping FAIL, the bad copy is not caught by
its check`, and the target failed.

| Bad copy | Fault | Run | First failure |
| --- | --- | --- | --- |
| `clip_early_count` | `CLIPPED` returns the count after edge S, with the beat taken and a marker accepted at S | `clipping` | `CLIPPED reads 832, expected 816 at the pinned sampling edge S4 (core edge 1111)` |
| `clip_ready_early` | the acknowledge reaches the APB side through one flop instead of two, so `apb_pready` rises one APB edge early | `clipping` | `access to 0x014 set up at 343.217 ns: apb_pready rose at 363.217 ns, which leaves no sampling edge from the fourth core edge after the setup phase to APB edge P-2` |
| `clip_read_late` | the core loads the read data at every edge while it sees the request, so the read returns the register from the last core edge before P | `tiles` | `CLIPPED reads 10, which no sampling edge of the window gives (core edges 1190 to 1197, 0 to 0)` |

Over all eleven runs, the early count fails `clipping` alone, the late read
data fails `tiles` and `clipping`, and the early `apb_pready` fails every
run. The testbench before these checks passed all eleven runs on
`clip_early_count` and on `clip_ready_early`; `clip_read_late` was not run
on it. The target builds four simulators with `BENCH_JOBS=2`, which took 14
minutes here, so CI does not run it.

### Weaknesses of the 1.1 bench

- The pinned edge holds only in a simulation without delays. With delays
  back-annotated, the first synchronizer stage could miss the request and a
  correct design would fail at the fifth edge.
- A read that follows another access at once is held to its window alone,
  eight core edges at 888 ps, so a count one edge early passes on it. Only
  the pinned reads of the clipping run catch that fault (15 sharp reads, of
  which 12 are required).
- For `SHIFT`, `PIXELS` and `TILES` the window is checked against
  `apb_pready` only. A read sampled late within its access is not seen,
  because these registers do not change near a read in the listed runs.
  `STATUS` is checked by value through `DRAINING` in the clipping run.
- With `clk` at 16 ns the `registers` run reads `CLIPPED` only while it
  holds 0, so the window of back-to-back accesses at that clock is checked
  against `apb_pready` but not by value.
- The sign-off command's netlist runs have not been repeated with these
  checks. They need release 1.1's final netlist and run with the next `make
  signoff`. The bench, coverage and mutant checks of `signoff run
  signoff/lse_clip.toml` passed on the RTL.

## Spare cells

Release 1.2 adds spare cells to release 1.1's final database as an ECO, so
that a later fix changes metal masks only. They come in modules of four
types (logic, clock, hold and read), and each module has exactly one tie
cell. The tie cell drives the module's tie net, which holds every input of
the module's other cells low: clock, scan enable, clock gate enables and
data inputs. Outputs are left unconnected. The plan, `eco/spare/plan.json`,
gives the master of each kind, the cells of each type, the point of each
module, the share of release 1.1's cells, the reach of each kind and the
groups that must stand near the registers of fixes already expected.

`eco/spare/check.py` holds release 1.2's final database to the plan:

```
openroad -python -no_splash -exit eco/spare/check.py build/lse_spare/6_final.odb \
  --plan eco/spare/plan.json --start build/lse_clip/6_final.odb
```

`make eco-spare-check` runs the same command (`eco/spare/eco.mk`). Cells
are found by name. A spare cell is `<module>_<kind>_<index>`, with indices
from 0 for each kind in the module (`spare_north_03_nand2_1`), the tie cell
is `<module>_tie_0` and its net is `<module>_low`.

| Item | Passes when |
| --- | --- |
| count, masters | every planned cell exists with its planned master, and no other instance name starts with `spare_` |
| tie nets | each module's tie net exists and holds only the tie output and the inputs of the module's other cells |
| tie outputs, inputs | every tie output and every spare input is on its own module's tie net |
| outputs | no spare output shares its net with another pin or a port |
| supply | power pins on `VDD`, ground pins on `VSS` |
| placement | status PLACED, FIRM or LOCKED, inside the core, on a row site in the row's orientation or its mirror in x |
| dont_touch | set on every spare cell and tie net |
| share | spare and tie cells within `share_pct` of the instances of the start database without fill, taps counted |
| reach | for each kind, the largest distance from a point of the rows to the nearest cell centre of that kind is within `reach_um` |
| v1 groups | at least `need` cells of each kind lie within `radius_um` of the centroid of the registers whose unescaped names match `near` |

Release 1.1 has 68,453 instances without fill, 4,954 of them taps, so the
planned 614 cells are 0.90% of it (0.97% without the taps). Reach is
sampled on a 1 um grid over the union of the rows, their edges included,
which leaves out the macros and their halos (25,241 points). The true worst
distance can lie up to 0.71 um above the sampled one. The check prints the
count table by module and kind and one line for each item, and ends with
`spare check: PASS (...)` or with `spare check: FAIL (...)` and exit status
1. A missing file or plan key and any exception end in FAIL too.

`make eco-spare-check-bad` shows that the check refuses a broken layout.
`tests/cases/spare_bad.py` writes a copy of the final database in which
`spare_north_03_nand2_1/A` is taken off its tie net and
`spare_north_04_inv_0/Y` drives the input of a new buffer, `bad_load`. The
target passes only when the check on the copy ends with
`spare check: FAIL (2 misses: inputs, outputs)`, so it needs a final
database that passes the check.

The check was first run on trial databases, made from release 1.1's final
database with the cells and tie nets of the plan as it then stood (43
modules, 575 cells, three west modules) added in odb and set in rows around
their module points, with no legalization:

| Database | Result |
| --- | --- |
| trial with the west modules at x = 21.6 um | FAIL, reach 33.9 to 36.2 um for nine kinds at (54.92, 2.16), every other item passes |
| trial with the west modules at x = 29.6 um | PASS, reach 28.5 to 30.0 um (icg 125.1 um), drain group flop 16, icg 2, nand2 6, register file group aoi22 15, inv 15, nand2 2 |
| broken copy of the second trial | FAIL (2 misses: inputs, outputs), exit status 1 |
| release 1.1's final database | FAIL (16 misses), exit status 1 |
| run SP4's final database (three west modules at x = 29.62 um, placed and routed) | FAIL (1 miss: reach xnor2 33.5 um at (54.92, 63.54)), every other item passes |

For release 1.3, `--used` and `--base` hold release 1.3's database to the
rules that still apply once spares are taken (`make eco-held-check`): every
named spare is wired, off the tie nets and loaded, the cells left keep
every rule of release 1.2, and all 614 spare cells keep release 1.2's
master, place and orientation. The share is judged on release 1.2's 614
cells, since a metal-only change adds or removes none. The reach of a kind
with used cells is printed against the plan's figure and not judged, and
the V1 groups are not checked, since release 1.3 has used their purpose.
On run H9's database: PASS, 57 used and 557 left, with the inverters left
reaching 51.4 um and the clock gates left 142.1 um.

The rows of the west band end at x = 54.92 um, where the macro row begins.
With three west modules the band's east edge is reached only at the limit,
and in SP4 the XNOR2 of a west module, which keeps clear of held M2 wires,
landed far enough from its point to miss it, so the plan now has six west
modules (the specification, Spare cells). The register file group is
tight: its only two NAND2 cells come from `spare_top_04`, whose point is
13.0 um from the centroid of `u_apb.core_rdata_q`.

## Release 1.3 bench

Release 1.3 adds the read-only register `LAST_CLIPPED` at 0x018. It holds
the whole `CLIPPED` count of the last tile whose last beat was taken, and
`ID` reads version 3. `eco/held/bench.patch` applies after release 1.1's
bench patch in the copy that `make eco-held-src` writes under
`build/lse_held/src`, and brings the testbench and the model to 1.3. The
case generator is left as release 1.1 has it. `make eco-held-bench` runs the
twelve runs of `eco/held/design.json` on the patched RTL, which is as many as
the sign-off command takes, and `make eco-held-model` runs the model's tests.

The testbench keeps its own copy of the register beside its count of
`CLIPPED`. At the edge after a tile's last beat the copy takes the bench's
count of that tile, and at edge E+3 of a core reset it is set to 0. Every
read of `LAST_CLIPPED` in every run is checked against the copy at the edges
where the read may be sampled, as for `CLIPPED` (Sampling edge above). The
runs that read `CLIPPED` while a tile drains now read `LAST_CLIPPED` after
it, and every run reads both at the end. The `registers` and `both_resets`
runs expect `LAST_CLIPPED` to read 0 after their resets, `ID` is expected
as 0x4C534503, and 0x028 takes the place of 0x018 among the unmapped
addresses, beside 0x01C.

### LAST_CLIPPED run

The `last_clipped` run loads the clipping run's case files, so it has no
case of its own, and compares every count with the model's count of its
tile. Its reads of `LAST_CLIPPED` in a drain or at a held last beat are
pinned to S4, so each has one sampling edge.

| Part | Stimulus | Checked |
| --- | --- | --- |
| ID and addresses | the first accesses after both resets | `ID` 0x4C534503, `LAST_CLIPPED` 0 at 0x018 to 0x01B without `apb_pslverr`, a read and a write of 0x01C with it |
| first tile | the tile with all 8,192 bytes at full scale, `bev_tready` high 60% of cycles | 0 during the drain, 8,192 after it, which needs bit 13 |
| writes | 0xFFFFFFFF, 0 and 0x1234 after the drain | no `apb_pslverr`, and `LAST_CLIPPED`, `CLIPPED` and `SHIFT` unchanged |
| marker at the last beat | seven tiles of two records in an order where neighbouring counts differ (504, 496, 504, 496, 472, 504, 496 after 8,192); each last beat is held with the next marker waiting and released 2, 1 or 0 edges before S4 of a `LAST_CLIPPED` read | the marker is accepted at L+1, a read at S = L+2 returns tile A's whole count and one at S = L+1 or L the count before, and two reads during each drain return the tile before while a `CLIPPED` read counts the new tile |
| APB reset | one after a drain, and one during the drain of the tile at `SHIFT` 4 followed by a write of 0x3FFF | the count is unchanged |
| core reset | in the drain of the tile at `SHIFT` 1, once 200 beats are taken | 0 during the clearing sweep and after it, 0 through the next tile's drain, then that tile's count |
| read sequence | the seven small tiles again with markers back to back and `bev_tready` high half the time, while the interface's read sequence repeats without a pause | every count that a sequence gives is the model's count for its tile, and every tile gets its count |

The marker part releases the last beat with the mechanism of the clipping
run, so L is placed against a pinned S exactly. It fails unless it made at
least one read at S = L+1 and one at S = L+2. The read sequence runs beside
the tiles in a second thread, and a tile's count can come from either arm of
the sequence, with `DRAINING` 1 during the next tile's drain or with
`DRAINING` 0 after the last tile.

On the RTL the run takes 20,443 core cycles and about 0.2 s. It makes 100
reads of `LAST_CLIPPED`, 56 of them pinned, and its sequences give 24 counts
with `DRAINING` 1 and 2 with `DRAINING` 0 for the seven tiles. With `+seed`
2, 3 and 4 they give 22, 22 and 23 counts with `DRAINING` 1. The timing in
the specification (the change at L+1, the old count at S = L+1 and A's count
while B drains) was checked with this run before it was written there.

| Run | Result | Time |
| --- | --- | --- |
| `workload` | pass | 0.09 s |
| `tiles` | pass | 0.14 s |
| `tile_edges` | pass | 0.08 s |
| `backpressure` | pass | 0.11 s |
| `framing` | pass | 0.06 s |
| `core_reset` | pass | 0.43 s |
| `apb_reset` | pass | 0.06 s |
| `both_resets` | pass | 0.07 s |
| `registers` | pass | 2.93 s |
| `random`, seed 1 | pass | 0.11 s |
| `clipping` | pass | 0.20 s |
| `last_clipped` | pass | 0.15 s |
| all runs, `make eco-held-bench` | pass | 7.1 s |

The times were taken one run after another at a load average of about 16.
The `clipping` run is unchanged and still makes 15 sharp reads of
`CLIPPED`.

### Probes of release 1.3

`make eco-held-bench-probes` (`eco/held/probes.mk`) works as the release 1.1
target (Bench probes above), on `tests/cases/held_*.patch` and release 1.3's
patched RTL. A probe may hold several `Expect:` lines, and its bad copy must
print a `BENCH FAIL` line with each of them.

| Bad copy | Fault | Expected failure |
| --- | --- | --- |
| `held_load_late` | the copy passes through one more flop and changes at L+2 | `LAST_CLIPPED reads 8192 at S - L = 2, expected 504` |
| `held_load_early` | the copy is loaded at L with the last beat's bytes added | `LAST_CLIPPED reads 496 at S - L = 1, expected 504` |
| `held_ready_late` | `tile_end_ready` rises one edge after the last beat | `marker of tile B accepted 2 edges after the last beat of tile A, expected 1` |
| `held_load_at_marker` | the copy is loaded when the next marker is accepted | `LAST_CLIPPED reads 0 after the drain of tile 0, the model counts 8192`, and the read sequence gives TILES 8 the count 504 where the model counts 496 |
| `held_width_13` | the copy keeps 13 bits | `LAST_CLIPPED reads 0 after the drain of tile 0, the model counts 8192` |
| `held_reads_clipped` | the read multiplexer has no entry for the new word and returns `CLIPPED` | `LAST_CLIPPED reads 480 during the drain of tile 0, expected 0` |
| `held_apb_reset` | the copy is also cleared while the APB side is in reset | `LAST_CLIPPED reads 0 after the APB reset, expected 496` |
| `held_core_reset` | the copy is loaded only at the edge after a last beat and has no reset | `LAST_CLIPPED reads 4225 after the core reset, expected 0` |
| `held_sweep_stale` | the copy is loaded only once the memories are cleared | `LAST_CLIPPED reads 3936 during the clearing sweep after the core reset, expected 0` |
| `held_write_clears` | a write clears the copy | `LAST_CLIPPED reads 0 after a write of 0x00003fff, expected 496` |
| `held_write_error` | a write to 0x018 ends with `apb_pslverr` | `write of 0xffffffff to LAST_CLIPPED ended with done 1, apb_pslverr 1` |
| `held_wrong_id` | `ID` keeps version 2 | `ID reads 0x4c534502 with apb_pslverr 0, expected 0x4c534503` |
| `held_address_error` | the decode still ends at `CLIPPED` | `read of LAST_CLIPPED at 0x018 ended with done 1, apb_pslverr 1` |
| `held_unmapped_01c` | the decode takes 0x01C as a core register | `read of 0x01C ended with done 1, apb_pslverr 0`, then the write of 0x01C |
| `held_draining_high` | `STATUS.DRAINING` always reads 1 | the read sequence gives TILES 7 the count 496 where the model counts 504, and `no complete read sequence gave the count of the tile that made TILES 8` |

Every bad copy fails `last_clipped` and the good copy passes it. Eight of
the bad copies also fail the general check of a pinned read, and six that
of a read's window. `held_core_reset` fails already at the bench's first
reset, since its copy starts from a random value, and the run stops at 24
failures before its own core reset, so `held_sweep_stale` covers that part.
The checks that guard the stimulus (the read at the held last beat is
pinned, at least one read at S = L+1 and one at S = L+2, the drain outlasts
each reset, the read meant for the sweep ends in it) are not failed by any
bad copy. `make eco-held-bench-probes` builds sixteen simulators. With
`-j2 BENCH_JOBS=2` at a load average of 12 to 18 that took about 115
minutes in two invocations, so CI does not run it.

### Weaknesses of the 1.3 bench

- The pinned edge rests on a simulation without delays, as in release 1.1.
- A design that loses the count to a write or an APB reset but takes it
  again at the next edge while no tile drains, as the RTL's copy would,
  passes every check made between drains. Such a loss is seen only during a
  drain, which the run covers once for a write and once for an APB reset
  (`held_write_clears` and `held_apb_reset` are caught there alone).
- `TILES` counts a marker at the edge after its acceptance (the interface,
  section Registers), and the read sequence rests on that edge. No run
  checks the edge itself: a design that counted a marker later, but within
  fewer edges than lie between two reads (about 11 at 888 ps), would pass.
- The run covers the read sequence at a `clk` period of 888 ps only, with
  tiles of two records, because a tile of 32 records cannot be queued while
  another drains. No run reads `LAST_CLIPPED` with `clk` at 16 ns.
- A core reset that takes effect while a last beat is taken, at edge E+2 or
  E+3, is not reached. The bench expects 0 there, which no read can see.

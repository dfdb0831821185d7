# Dioptase-CPA

Dioptase-CPA is the variable-rate-shading coarse-pixel atomic unit of one GPU memory partition. It takes
non-returning atomics from the shaders, one coarse pixel a request on a 128-bit valid/ready port, looks up the
tile's shading rate, expands the coverage into up to 64 sample operations, sorts them by word address into four
banks, combines operations that meet on one address while they wait, and drains them to four L2 slices over
80-bit ports. It is built in ASAP7 at 800 MHz as a top level (`cpa_top`) over one expander partition
(`cpa_expander`) and four copies of one bank partition (`cpa_bank`), with 14 SRAM macros.

![D0 top level after routing over the partitions (run 065)](runs/pictures/cpa_top_d0_6_final.png)

Three steppings are released, and two more are built and signed off in development runs. A0 is built on the base
figures of the specification, and B0 is a timing ECO on A0's routed databases under 10 ps of hold uncertainty and a
110 ps transition limit on signal nets, proved equivalent to the A0 netlist, with the clock tree, macros, pins and
power grid frozen (the plan, "B0 stepping"). C0 is B0 with its power recovered, a base-layer stepping built from
synthesis that takes B0's place (the plan, "C0 stepping"). C1 is a metal-only ECO on C0 that closes the transitions
of the assembled unit with three of its spare cells (the plan, "C1 stepping"), signed off in development runs and
not released. D0 is a base-layer stepping built from synthesis on the current RTL, which mends six faults of the
function that A0 to C1 keep as errata and times hold between the two clocks in scan shift (the plan, "D0
stepping"). It is the stepping to integrate; it is signed off in development runs and not released.

## D0 stepping

The current RTL mends six faults found on the built design (design review findings F to J and L), two stalls
of the bank's input found after the replay join, the bank's rate after a block and the rate of requests whose
samples fall in one bank, each with a test of its own that fails on the RTL before its mend and passes now, and a
rate RAM write at a core reset, which the deeper lane buffer exposed:

- a request accepted while a configuration copy lands no longer mixes two configurations: each request takes
  the whole configuration at the expander's input register and carries it through every later stage;
- samples of one class on one address keep combining while the slice is busy, and enter the conflict queue only
  behind another class, behind waiting operations or at a full count;
- once the operation of another class or the full entry has left, later samples of the address combine again: a
  waiting operation combines into its live entry of its class unless that entry heads the drain order, and only
  samples that hit its entry wait behind it (`combine_store`, `combine_full_count`, `join_wait_other_address`);
- a hot address runs at one sample a cycle once a block has drained, because a combine that takes its entry value
  from a write in flight no longer gives up a cycle to a drain from the operand RAM (`hot_after_block`,
  `hot_after_block_turns`, `combine_full_count`);
- a bank after a block returns to one sample a cycle once the entries left from the block have drained, whether
  its words are hit at random or in turn with new words among them: a sample that misses leaves from the
  pipeline whenever `l2_ready` is high, unless the drain sends a word in that cycle or the drain-order head holds
  its address, so the drain order empties; a combine that must read the operand RAM takes the read port from a
  waiting drain on the drain's credits; and a combine takes its entry value from the last two writes as well
  (`hot_random_after_block`, `hot_turns_new_words`);
- requests whose samples fall in one bank run at one request a cycle: the expander's lane buffer holds eight
  requests, frees each in any order once every bank lane has finished it, and queues the samples of up to four
  requests for each lane (`one_bank_requests`: 1,000 cycles for 1,000 requests of 1x4 pixels, from 1,250;
  `one_bank_random_anchors` and `square_random_anchors` within their bound);
- `STAT_REQUESTS` and `STAT_RATE_WRITES` count at the request port;
- a RATE request that the ingress takes at the first edge of a core reset no longer writes its rate RAM word: the
  write is gated by the expander's reset pin, an edge ahead of its registered reset (found in the top-level
  bench's run `reset_core`, seed 6, with the eight-request lane buffer);
- a chained FADD whose held sum rounds to 2^128 or more, of either sign, ends on the infinity;
- a register transfer that meets the end of a register reset gets wait states and takes effect.

The constraints now keep hold between `clk_ahb` and `clk_core` in `shift` and in the flow and waive it in `func`
alone (finding K). D0's flow balances the top's `clk_ahb` registers to `clk_core`'s mean, below one buffer at the
`clk_ahb` pin, so that repair can meet it. Every level is laid out by C0's rules under B0's constraints, with C1's
partition port budgets, and a touch-up ECO on the trim's routed result (`make d0-bank`, `make d0-expander`, `make
d0-top`). The partitions' fast views carry each output's early clock-to-output, the bank's trim holds every pin of
its clock network under the SDC's 80 ps at SS and its port registers within the port skew limit, the top's tree
stage buffers far partition outputs at their pins and orders its scan chains by leaf net, and the top's touch-up
copies a leaf clock driver for far sinks and delays input ports that hold by less than 10 ps (the plan, "D0
stepping"); in run 065 it copied no driver and delayed one port.

The current RTL is not yet laid out as a whole. Run 068 places the expander's rate RAMs flush with its west edge,
pins east (`flow/cpa_expander/macros.tcl`), and the expander's detailed route then ends with no violation after
nine iterations, where run 067's stalled at 3,425. In a clean checkout of ef8e8de the bank reads SIGNOFF PASS with
`--record` at setup +7.9 ps, hold +4.3 ps and 19.085 mW against its goal of 20.458, with its hold buffers at 4.12%
of its cell area and 2.1% SLVT cells, as in run 067. The expander's ECO stage, trim and touch-up route clean too,
but its sign-off after them failed on one clock leaf: 12 registers of lane-buffer slot 1 at up to 64.3 ps at TT
against 60 (run 069), while setup +16.0 ps, hold +2.4 ps, 46.128 mW against 46.574 and every other check passed.
The expander's trim now judges clock leaves at 60 ps at SS (`flow/d0/trim_edits_expander.tcl`), and its layout
from the trim on, its sign-off and the top's layout on its views had not finished when this was written, so the
expander and the top are not signed off on this RTL (see Open items). The last layout of the whole hierarchy is run 065's, of commit 6746819, made before the rate
mends after a block, the rate RAM's gate and the lane buffer, and every other D0 figure in this README is of that
commit. In run 065, from a clean checkout with `make signoff RECORD=1` (193 minutes, all 25 steps passed), every
D0 level reads SIGNOFF PASS with `--record`: the bank at
setup +8.7 ps, hold +3.5 ps and 18.888 mW against its goal of 20.458, and the expander at setup +100.6 ps, hold +6.1
ps and 45.87 mW against 46.574, both as in run 064; the top at setup +151.1 ps at SS and hold +6.5 ps at FF in
`func` and +6.1 ps in `shift` (+11.2 at TT, +15.1 at SS), with 124.53 mW against its goal of 132.006. Flat timing of
the hierarchy is met in both modes at every corner with transitions judged: setup +8.7 ps at SS and hold +3.5 ps at
FF, both inside a bank, a worst signal transition of 99.5 ps at SS (limit 110) and a worst clock pin of 78.9 ps at
SS, at a leaf buffer input in the expander (limit 80); no clock pin of a bank or the top reaches 72 ps. The top's
hold buffers cover 4.98% of its standard-cell area (4.24% in run 063), with hold between the two clocks in `shift`
kept and met. The scan flush returns its pattern on all 45 chains of the D0 netlists. Release 1.3 was not run, and
no D0 database is released. `make signoff` builds and signs off D0 alone. The released steppings are rebuilt at
their own commits: A0, B0 and C0 at release 1.2 (fe1b10e), C1 at 91aea6c. Their ECO and metal-change scripts
(`flow/b0.mk`, `flow/c1.mk` and `flow/c1/`) stay in the tree, outside `make signoff` and CI; `make release-manifest`
and `make release-compare-fails` serve release 1.2's build folder at its commit.

`make unit` runs the unit benches and `make regress` the regression runs of the whole unit at its ports, with and
without the fine clock gates: fifteen runs, one for each input that showed a fault, and ten throughput runs. Twelve
of the fifteen failed on the RTL of A0 to C1, and the three added in run 063 failed on the RTL of run 062; of the
throughput runs, eight failed on the RTL before their mend; `hot_random_new_words`, the random-order form of the
in-turn inputs, passed there too, and `hot_three_words_new_words` guards against the loss of a rejected first form
of the bank's mend (Verification, Throughput runs). Each run starts from all-zero flops
and memories and from four power-up states that the simulator draws, and `make regress-fails` shows the drawn states
catching a bank stage register that is never loaded.

## C1 stepping

Flat timing of the assembled unit read signal transitions over the limit at top buffers fed from the banks'
`scan_out` pins in every released revision, which no level's own sign-off saw (run 057, errata below). C1 keeps
C0's cells, places and fill in every level, and every wire of every net that it does not edit:

- the bank drives `scan_out[2]` from the spare inverter pair beside its pins, since its own driver sits 61 um
  inside and the pin missed the port budget that the top's context gives it;
- the top drives the wires from u_bank_1's `scan_out[4]` and u_bank_3's `scan_out[2]` from the spare buffers of
  the spine clusters 6 and 15 um from those pins;
- the expander is C0's database.

The partitions' port budgets now come from the top's context (`flow/c1/port_budgets.py`), and flat timing judges
transitions in C1. In its development runs (run 058) every C1 level reads SIGNOFF PASS with `--record`, flat
timing of the C1 hierarchy is met in both modes at all three corners with transitions judged (worst signal net
104.1 ps at SS, no clock net at 72 ps), the scan flush returns its pattern on all 45 chains, and `make handoff
REVISION=C1` reads back equal to sign-off (18 of 18).

| level | C0 setup, hold | C1 setup, hold | C1 `power_mw` (goal) | masks changed | C1 state |
|---|---|---|---|---|---|
| bank | +14.7 ps, +3.7 ps | +14.8 ps, +3.6 ps | 18.835 mW (20.458) | M1 to M6, V1 to V5 | SIGNOFF PASS (run 058) |
| expander | +66.4 ps, +4.8 ps | +66.4 ps, +4.8 ps | 45.608 mW (46.574) | none | SIGNOFF PASS (run 058) |
| top | +178.7 ps, +6.1 ps | +178.0 ps, +6.1 ps | 124.135 mW (132.006) | M1 to M5, V1 to V4 | SIGNOFF PASS (run 058) |

Release 1.3, which was to release C1, was not run: D0 takes C1's place.

![C1 top level with the spares in use (run 058)](runs/pictures/cpa_top_c1_6_final.png)

### Errata of A0, B0 and C0

A0 to C1 share the faults of the function that D0 mends, and none of them times hold between the two clocks in
scan shift. The integration notes (section D0) list them with what software and test must do there. Besides,
signal transitions over the limit in flat timing of the released hierarchies at SS, which each level's own
sign-off passed (run 057). Both modes give the same figures.

| revision | net | corner | far load | limit |
|---|---|---|---|---|
| A0 | `u_bank_2/scan_out[3]` to `place2331/A` | SS | 163.1 ps | 150 ps |
| B0 | `u_bank_1/scan_out[4]` to `output611/A` | SS | 121.6 ps | 110 ps |
| B0 | `u_bank_2/scan_out[4]` to `place2330/A` | SS | 116.5 ps | 110 ps |
| B0 | `u_bank_1/scan_out[7]` to `output614/A` | SS | 112.3 ps | 110 ps |
| C0 | `u_bank_3/scan_out[2]` to `place2609/A` | SS, TT, FF | 132.0 ps (SS), 117.0 ps (TT), 110.1 ps (FF) | 110 ps |
| C0 | `u_bank_1/scan_out[4]` to `place1759/A` | SS | 115.2 ps | 110 ps |

Each far load is a top buffer on a scan chain's way to its port. Flat timing met every path through them in both
modes at every corner (run 057), but the limit is the specification's, so these nets stand as errata of the
released steppings.

## Release 1.2

Release 1.2 is commit fe1b10e, signed off by run 056: one `make signoff B0=1 C0=1 RECORD=1 RELEASE=1` from a
clean checkout passed all 79 of its steps in 21,657 s, and `make handoff` (by revision), `make handoff-compare`
and `make handoff-check-fails` passed in the same checkout. All three revisions read SIGNOFF PASS at every
level, in a sign-off run with `--record`, whose figures are in runs/signoff.csv, and in a `--release` run, with
the locked limits compared and `signoff/pending` empty. Every A0 and B0 database is byte-identical to release
1.1's, and every C0 database to the one that runs 054 and 055 measured. Since fe1b10e the RTL, the
constraints and `signoff/cpa_top.toml` have changed, so this checkout does not build release 1.2's databases:
A0, B0 and C0 are rebuilt and signed off at fe1b10e itself (section D0).

What release 1.2 adds is C0, B0 with its power recovered: B0's outline, signal pins, supply pins and
constraints, 1% spare cells, and clock gates on the register groups that the B0 power breakdown (run 046) shows
clocked in every cycle and written in a few. Its goal at each level is B0's power at TT on the `workload` run
less a tenth of its standard cells' share (the plan, "C0 stepping").

| level | B0 `power_mw` | C0 goal | C0 `power_mw` | C0 setup, hold | C0 state |
|---|---|---|---|---|---|
| bank | 21.080 mW | 20.458 mW | 18.835 mW | +14.7 ps, +3.7 ps | SIGNOFF PASS (run 056) |
| expander | 47.271 mW | 46.574 mW | 45.608 mW | +66.4 ps, +4.8 ps | SIGNOFF PASS (run 056) |
| top | 135.589 mW | 132.006 mW | 124.135 mW | +178.7 ps, +6.1 ps | SIGNOFF PASS (run 056) |

The power figures are sign-off's `power` check on the C0 final databases (estimates, as every figure through the
SRAMs; the top counts each partition with its own run). The standard cells draw 36.1% less than B0's in the bank,
23.9% less in the expander, 20.3% less in the top's own cells and 32.0% less over the whole unit (24.37 mW
against 35.83 mW), nearly all of it in the clock network. An idle unit draws 106.86 mW against B0's 111.92 mW (an
own simulation of the final netlists, run 056). Run 056 gives B0 and C0 side by side by level and group, peak and
idle. The C0 flow places every signal pin where B0 has it, balances the top's registers to the hierarchy's mean
and repairs their hold with delay cells after the tree, and ends with a trim ECO among the routed wires (runs 054
and 055). Flat timing of the C0 hierarchy is met in both modes at all three corners, and the scan flush returns
its pattern on every chain (runs 055 and 056).

![C0 top level after routing (run 055)](runs/pictures/cpa_top_c0_6_final.png)

## Release 1.1

Release 1.1 is commit 8a8ef99, signed off by run 033: one `make signoff B0=1 RELEASE=1` from a clean checkout
passed all 49 of its steps in 10,969 s, and `make handoff`, `make handoff-compare` and `make handoff-check-fails`
then passed in the same checkout. Both revisions read SIGNOFF PASS at every level, in a sign-off run whose record
check compared every recorded figure with runs/signoff.csv and in a `--release` run, with the locked limits
compared and `signoff/pending` empty. Every database is byte-identical to release 1.0's (run 032), so the design,
its figures and its sign-off are those of release 1.0.

What release 1.1 closes:

- Every hand-off Liberty view carries its supplies as the kit's files do: a `voltage_map` of `VDD` at the
  corner's voltage (0.63, 0.70, 0.77 V) and of `VSS`, `pg_pin` groups for both, and `related_power_pin` and
  `related_ground_pin` on every signal pin and bus (`flow/handoff_liberty_supplies.py`). Each view equals release
  1.0's with the supplies added (run 033).
- Each level and revision has a power-aware netlist, `LEVEL_pg.v`, with `VDD` and `VSS` ports, the physical
  cells and every instance's supply pins connected; the top's holds the partitions' modules.
- The abstracts' supply pins are `USE POWER` and `USE GROUND` with ports on the top's M8 straps and the
  partitions' M6 straps, and their database units and grid equal the kit's technology LEF (1000 a micron,
  0.001 um), so the abstracts were already right.
- The read-back checks the supplies of every level (`flow/handoff_supplies_check.py`), and its 36 timing
  read-backs equal sign-off (`flow/handoff_compare.py`). Each new check failed on its bad inputs, in CI and on
  the bank's real files.
- The top's B0 sign-off goal is 345 changed cells, 3% of the 11,505 standard cells of run 030's top, from which
  B0 starts (124 are changed).

## Release 1.0

Release 1.0 is commit e18cef0, signed off by run 032: one `make signoff RECORD=1 RELEASE=1 B0=1` from a clean
checkout that passed all 49 of its steps in 12,211 s. Both revisions read SIGNOFF PASS at every level
(`cpa_bank`, `cpa_expander`, `cpa_top`, and `cpa_bank-b0`, `cpa_expander-b0`, `cpa_top-b0`), once in a sign-off
run with `--record` and once with `--release`, with the locked limits compared and `signoff/pending` empty. The B0
runs include the frozen layout, equivalence with the A0 netlist and the 3% cell-change goal. Every own check of
both revisions passed in the same run: the target check of each level, the census, the scan flush of every chain,
the four-state reset simulation, the hook check, the B0 comparison of macros and supply shapes, and flat timing of
the whole hierarchy in both modes at SS, TT and FF. In the same checkout, `make handoff` wrote every hand-off file
of both revisions and read each level back to sign-off's figures (run 032).

Every database of run 032 is byte-identical to the one first signed off: A0 to run 030's (whose partitions are
runs 024 and 023's files) and B0 to runs 042, 041 and 044's. The commits up to release 1.1 change documents, run
records, how `make signoff` reports (its dry run and log lines), the top's B0 goal and the hand-off scripts and
their checks, not the design or the flow's steps (run 033 rebuilt the same databases). The RTL is frozen (see the
plan, "RTL freeze and outline"). runs/signoff.csv holds the figures that run 032 recorded.

Figures come from the run named beside them. Rows marked "estimate" hold slack through the SRAMs or the IR drop,
which rest on the SRAMs' typical-only views.

## Targets and results

| target | specification | A0 | B0 | C0 | C1 | D0 | source |
|---|---|---|---|---|---|---|---|
| clock, expander (estimate) | 800 MHz at SS | setup +77.7 ps, hold +7.2 ps (run 030) | setup +80.5 ps, hold +3.1 ps (run 041) | setup +66.4 ps, hold +4.8 ps (run 054) | setup +66.4 ps, hold +4.8 ps (run 058) | setup +100.6 ps, hold +6.1 ps (runs 060, 064, 065) | sign-off, all corners and modes |
| clock, bank (estimate) | 800 MHz at SS | setup +16.0 ps, hold +6.9 ps (run 030) | setup +14.2 ps, hold +2.7 ps (run 042) | setup +14.7 ps, hold +3.7 ps (run 054) | setup +14.8 ps, hold +3.6 ps (run 058) | setup +8.7 ps, hold +3.5 ps (runs 064, 065) | sign-off, all corners and modes |
| clock, top (estimate) | 800 MHz at SS | setup +200.4 ps; hold +5.7 ps at FF, +11.1 at TT, +15.2 at SS (run 030) | setup +170.0 ps; hold +3.2 ps at FF, +9.9 at TT, +21.2 at SS (run 044) | setup +178.7 ps; hold +6.1 ps at FF, +16.4 at TT, +27.6 at SS (run 055) | setup +178.0 ps; hold +6.1 ps at FF, +16.4 at TT, +27.6 at SS (run 058) | setup +151.1 ps; hold +6.1 ps at FF, +11.2 at TT, +15.1 at SS (run 065) | sign-off, both modes; partitions by their views |
| flat timing (estimate) | whole hierarchy, every mode and corner | met everywhere; func setup +19.5 ps (SS, inside a bank); hold +15.6 (SS, shift), +11.1 (TT), +5.7 (FF, top egress registers); shift setup over 1 ns (run 030) | met everywhere; func setup +17.7 ps (SS); hold +18.8 (SS), +8.8 (TT), +2.7 (FF, inside the banks); shift setup over 1 ns (run 044) | met everywhere; func setup +14.7 ps (SS, inside a bank); hold +11.3 (SS), +12.5 (TT), +3.7 (FF, inside a bank); shift setup over 950 ps (run 055) | met everywhere, transitions judged; func setup +14.75 ps (SS); hold +11.3 (SS), +12.5 (TT), +3.6 (FF); worst signal transition 104.1 ps (SS); shift setup over 950 ps (run 058) | met everywhere, transitions judged, clock pins against 80 ps; func setup +8.7 ps (SS, inside a bank); hold +13.6 (SS), +7.0 (TT), +3.5 (FF, inside a bank); worst signal transition 99.5 ps (SS); worst clock pin 78.9 ps (SS, expander); shift setup over 1.2 ns (run 065) | `flow/flat_timing.py --require-met` |
| hold between `clk_ahb` and `clk_core` in shift | hold checked at FF in both modes | not timed: the shift constraints waived it (erratum K) | not timed (erratum K) | not timed (erratum K) | not timed (erratum K) | met: every path between the clocks timed in `shift`; the top's hold in `shift` +6.1 ps at FF over all paths (run 065) | sign-off timing, `shift` |
| hold uncertainty, signal transition | A0 5 ps, 150 ps; B0 10 ps, 110 ps | worst signal slew 148.9 ps bank, 137.3 expander, 132.0 top (run 030's databases, from the A0 columns of runs 042, 041 and 044) | 107.2 ps bank, 108.6 expander, 102.1 top (runs 042, 041, 044) | as B0; sign-off electrical passed at every level (runs 054, 055) | as C0, with port budgets from the top's context; flat timing's worst signal net 104.1 ps (run 058) | as C1; sign-off electrical passed at every level; flat timing's worst signal net 99.5 ps at SS; clock pins in flat timing at SS: expander 78.9 ps at worst (leaf buffer inputs), bank and top under 72 ps (run 065; the bank read 85.4 ps in run 063) | sign-off electrical |
| B0 changes | at most 3% of each level's A0 standard cells added, resized or moved | | bank 299 of 827, expander 159 of 698 (runs 042, 041), top 124 of 345 (run 044) | not applicable: C0 is built from synthesis | not applicable: C1 is a metal-only ECO on C0, with three spares in use | not applicable: D0 is built from synthesis | sign-off goals |
| throughput | 4 sample operations a cycle | 4,000 a kilocycle (run 030) | 4,000 a kilocycle (run 044) | 4,000 a kilocycle (run 055) | 4,000 a kilocycle (run 058) | 4,000 a kilocycle (run 065) | bench run `workload` |
| latency | at most 15 cycles | 11 cycles (run 030) | 11 cycles (run 044) | 11 cycles (run 055) | 11 cycles (run 058) | 11 cycles (run 065) | bench run `workload` |
| cells | about 117,000 placed | 4 x 27,592 (bank) + 23,296 (expander) + 11,505 (top) = 145,169 standard cells (run 030; the plan's "Cell counts in the final layout") | 4 x 27,621 + 23,311 + 11,522 = 145,317 (runs 042, 041, 044) | 4 x 31,111 + 23,613 + 9,971 = 158,028 standard cells, spare cells apart (runs 054, 055) | C0's cells and places, with 2 bank spares and 2 top spares in use (run 058) | 4 x 30,932 + 25,110 + 9,722 = 158,560 standard cells, spare cells apart (run 065) | census, sign-off |
| outline | about 1.6:1; die-area goals | 261.90 x 159.84 um, 1.64:1; die 41,862 um2 (top), 6,729.9 (bank), 7,304.9 (expander) (run 030) | unchanged (frozen) | B0's (frozen) | C0's (frozen) | B0's (runs 060, 061) | sign-off goals, frozen |
| starting utilization | 54% bank, 52% expander (within 0.5 points) | bank 53.93%, expander 51.75% (run 030) | as A0 | not applicable: B0's outline gives 55.27% bank, 46.24% expander | as C0 | not applicable: B0's outline gives 55.56% bank, 49.15% expander (run 065); on the current RTL the bank 57.53% (run 067) | own target check |
| top channels | at most 12 um | spine 11.61 um (run 030) | 11.61 um (run 044) | 11.61 um (run 055) | 11.61 um (run 058) | 11.61 um (run 065) | own target check |
| SLVT share | at most 28% | 1.4% bank, 0.0% expander, 0.5% top (run 030) | 1.5% bank, 0.1% expander, 0.5% top (runs 042, 041, 044) | 1.3% bank, 0.4% expander, 0.7% top (runs 054, 055) | 1.3% bank, 0.4% expander, 0.7% top (run 058) | 1.4% bank, 0.3% expander, 0.8% top (run 065) | own target check |
| hold buffers | under 8% of cell area | 2.30% bank, 1.27% expander, 4.48% top (with the ECO's delay buffers; run 030) | 2.31% bank, 1.27% expander, 4.51% top (runs 042, 041, 044) | 3.84% bank, 6.75% expander, 7.23% top (runs 054, 055) | 3.84% bank, 6.75% expander, 7.23% top (run 058) | 3.85% bank, 7.21% expander, 4.98% top (run 065) | own target check |
| IR drop (estimate) | 3% (2% top, 1% partition) | worst rail: bank 0.735%, expander 0.37% (run 030), top 0.725% (run 030's top, in run 044) | worst rail: bank 0.735%, expander 0.37%, top 0.725% (runs 042, 041, 044) | worst rail: bank 0.735%, expander 0.35%, top 0.65% (runs 054, 055) | worst rail: bank 0.735%, expander 0.35%, top 0.65% (run 058) | worst rail: bank 0.735%, expander 0.25%, top 0.648% (runs 061, 060); sign-off ir passed at every level (run 065) | sign-off ir |
| clock, top | balanced to the partitions | clk_core mean 503.7 ps at SS in sign-off (run 032) against the hierarchy's 506.6 ps (run 030); clock skew 58.8 ps, port skew 36.0 ps (run 030); port-register spread 51.5 ps at SS (own check; runs 030 and 032) | clock tree frozen; clock skew 59.2 ps, port skew 36.0 ps, spread 51.5 ps (run 044) | clk_core mean 572.5 ps at SS in sign-off, balanced by the ECO to the hierarchy's mean (592.0 against 587.4 ps on its own extraction); clock skew 80.7 ps, port skew 24.9 ps (run 055); port-register spread 41.9 ps at SS (own check) | C0's tree (frozen); clock skew 80.1 ps, port skew 62.2 ps in sign-off (run 058) | clk_core mean 592.9 ps and clk_ahb 568.1 ps at SS (own check on the final database); port-register spread 57.2 ps at SS; sign-off clocks passed (run 065) | sign-off clocks, own target check |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (top, run 027; run 030 builds the same RTL) | same RTL | 100% lines, 99.5% branches on the C0 RTL (run 055) | C0's RTL; sign-off coverage passed (run 058) | 100% lines, 99.5% branches on the current D0 RTL (run 063); sign-off coverage passed at every level (run 065) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29/30, 18/20 (top, run 027; survivors answered in Verification, section Mutants) | same RTL | 29/30, 18/20 on the C0 RTL (run 055) | C0's RTL; sign-off mutants passed (run 058) | 29/30, 17/20 on the current D0 RTL (run 063; survivors answered in Verification, section Mutants); sign-off mutants passed at every level (run 065) | sign-off mutants |
| scan | chains of at most 512 flops | bank 8 chains of 447 or 448 flops, expander 8 of 356 or 357, top 4 of 411 or 412 and one of 305 (runs 002, 001, 007); the flush returns its pattern on all 45 chains (19,132 flops) of the final netlists, whole hierarchy (run 030) | the flush returns its pattern on all 45 chains of the B0 netlists, whole hierarchy (run 031, by hand) | the flush returns its pattern on all 45 chains of the C0 netlists, 19,232 scan flops (run 055, by hand) | the flush returns its pattern on all 45 chains of the C1 netlists (run 058, by hand) | the flush returns its pattern on all 45 chains of the D0 netlists, 19,430 scan flops (run 065) | scan flush |
| release bars | `signoff run ... --release` | SIGNOFF PASS at every level (run 032, release 1.0; run 033, release 1.1; run 056, release 1.2) | SIGNOFF PASS at every level (run 032, release 1.0; run 033, release 1.1; run 056, release 1.2) | SIGNOFF PASS at every level (run 056, release 1.2) | not yet run (release 1.3) | not run (release 1.3) | sign-off release |

The top's ECO balances the top's delay chains to the mean clock arrival of the whole hierarchy, which took the
top's clock skew from 103.6 to 58.8 ps and brought flat timing and the top's own timing into agreement on the
port paths (runs 028 and 029), and it gives every data input whose paths hold by less than 20 ps a delay buffer
after its pin. B0 keeps that tree. Its ECO raises the drivers of nets over 100.1 ps at SS by one size (or to a
faster threshold voltage at the largest size), buffers what it can't raise, and repairs hold at 3 ps over its
uncertainty where setup allows. The top's B0 setup is 30 ps lower than A0's because the bank's B0 view asks more
setup at its `l2_ready` pin (run 044).

Of the four single-cycle loops, the drain-to-allocate loop and the FP32 add loop are fenced in global placement.
The lookup table and the expander's lane pick are not: a fence on each was built and measured worse (runs 010
and 011), as the plan's "Floorplan" section records.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | transaction-level reference model, Murphi models of the bank protocol, SRAM models |
| `tb/` | top-level self-checking testbench; `tb/unit/` holds unit tests of the RTL authors |
| `tests/cases/` | counterexample traces from the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan and check scripts for each level |
| `signoff/` | sign-off configurations and the specification's limits for each level |
| `designs/` | the design description of each level for sign-off |
| `doc/` | plan, interface specification, bank protocol notes, verification, design review |
| `runs/` | the run table and a record of each deciding run |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts and its asap7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks of the top-level testbench (nine runs) |
| `make unit` | the unit tests of the combine unit, bank, expander, top units and statistics, and the regression runs, with and without the fine clock gates |
| `make regress` | the regression runs of the whole unit at its ports (`tb/unit/cpa_top_regress_tb.sv`), one for each input that showed a fault, with and without the fine clock gates, each from the all-zero state and from four drawn power-up states |
| `make regress-fails` | the regression run `combine_ten` on a bank whose stage C1 never loads its pipe bit; it must pass from zero and fail from a drawn state |
| `make d0-bank`, `make d0-expander`, `make d0-top` | the D0 stepping from synthesis to its views into `build/d0/flow`, the touch-up ECO included (`make d0-stage-TARGET` runs any flow target for D0, for example `make d0-stage-spares-list LEVEL=cpa_top`, which writes `flow/d0/LEVEL.spares`) |
| `make model` | both Murphi models, and every faulty rule of the reviews, which must fail (about 13 minutes) |
| `make bank-views`, `make expander-views` | a partition to GDS, through the ECO stage on its routed database, and its LEF and Liberty views |
| `make top-final` | the top from synthesis to GDS over the partitions' views |
| `make targets-check LEVEL=...` | the project's own targets: SLVT share, hold buffers, utilization, channels, port clocks |
| `make scan-flush`, `make xreset` | scan shift through every chain, four-state reset simulation |
| `make flat-timing` | the whole hierarchy in one timing session a mode and corner, from each level's netlist and SPEF |
| `make hooks-check` | every script that a level's flow configuration hooks into a stage is in that stage's hash |
| `make b0-all` | the B0 ECO of each level on its routed A0 database, partitions first, with its reports; `make b0-budget` times the A0 databases under the B0 constraints, `make b0-bank-frozen` and its siblings compare macros and supply shapes with A0 |
| `make pictures` | the layout picture of each level and of the top's power grid, into `runs/pictures/` (`PICTURE_REVISION=B0`, `C0` or `C1` for a stepping, `PICTURE_LEVELS` for fewer levels); a C1 level with edits has its spares in use marked from `flow/c1/LEVEL.spares` and the wires of the nets that its ECO routed again drawn |
| `make handoff` | GDS, LEF, Liberty a corner with its supplies, netlist for timing, power-aware netlist, SPEF a corner and SDC a mode for each level and revision, into `build/handoff/` (`REVISION=A0`, `B0`, `C0` or `C1` for one; C1's partitions under their C1 port budgets), each level read back with its supplies; `make handoff-compare` then compares the 18 read-backs of each revision with the sign-off runs in `build/signoff` |
| `make signoff` | from an empty build folder: every D0 level to GDS, its full sign-off run, then the own checks (targets, census, spares, scan flush, reset, hooks, flat timing with transitions judged) and the regression runs, one summary line a check in `build/signoff_all/summary.txt`. `RECORD=1` records runs/signoff.csv, `RELEASE=1` adds a release run of each level and the hand-off. The step with the longest estimated chain to the end starts first, and steps off the critical chain run at nice 10; `python3 flow/signoff_all.py --d0 --record --release --dry-run` prints the order, the estimates and the critical chain. A0 to C1 are rebuilt and signed off by `make signoff` at their own commits (release 1.2, fe1b10e, with `B0=1 C0=1`; C1 at 91aea6c with `C1=1 KEEP=1`) |
| `make release-manifest`, `make release-compare-fails` | the manifest of release 1.2 from its commit and run 056's build folder (`RELEASED_BUILD`), checked against that run's reports, and the compare on that folder, where every level must be equal, and on a copy with one database byte and one SDC line changed, where it must name both and the dry run must sign off the two revisions that differ |
| `make power-breakdown` | each level's power at TT by group and RTL unit from sign-off's parasitics and workload activity, checked against sign-off's `power_mw` (`REVISION=B0` unless given; `make power-breakdown-fails` runs its bad inputs) |
| `make c0-bank`, `make c0-expander`, `make c0-top` | the C0 stepping from synthesis to its views into `build/c0` (`make c0-stage-TARGET` runs any flow target for C0, for example `c0-stage-bank-place`) |
| `make c0-stage-spares-list LEVEL=...`, `make c0-stage-spares-check LEVEL=...` | the list of a C0 level's spare cells from its database, and its check (`spares-check-fails` runs the bad inputs) |
| `make c1-bank`, `make c1-expander`, `make c1-top` | the C1 stepping into `build/c1`: a level with edits (`flow/c1/LEVEL.edits`) has its spares joined into the named nets on its routed C0 database and only those nets routed again among the held wires (`flow/c1/eco_route.tcl`), a level without edits copies C0's files, and the partitions write their views; `make c1-bank-wires` and its siblings list the nets and layers that differ from C0, and `make c1-checks-fails` runs the bad inputs of that compare and of the route check |
| `make c1-budgets`, `make c1-budgets-check` | the C1 partitions' port budgets from the C0 top's context at SS (`flow/c1/port_budgets.py`), and the check that the committed files equal the generator's (`c1-budgets-check-fails` runs its bad input) |
| `make c1-spares-list LEVEL=cpa_bank`, `make c1-spares-check LEVEL=...` | the C1 list of a level with edits (`flow/c1/LEVEL.spares`, which marks each spare in use with the net that it drives) from `build/c1/LEVEL/6_final.odb`, and the check of a C1 level against its own list or, without edits, against C0's |
| `ODB=... OUT=flow/c0/LEVEL.pins openroad -exit -no_init -no_splash flow/c0/pin_list.tcl` | the list of a level's signal pins, from which C0 places its pins (written from B0's final databases of release 1.1) |
| `make xreset-c0` | the X-after-reset simulation of the top on the C0 RTL |
| `.ci/run` | what CI runs on every landing |

## Open items

`signoff/pending` is empty. Open items and known limits:

- The current RTL is not laid out as a whole (runs 068, 069). The bank is signed off on it. The expander's
  detailed route ends clean with the rate RAMs flush west (12,225, 2,678, 2,278, 213, 39, 12, 5, 5 and 0
  violations), as do its ECO stage, trim and touch-up. Its sign-off on that layout failed only `clocks`: the leaf
  of lane-buffer slot 1 stands 40 um from its 17 registers, and 12 of them read up to 64.3 ps at TT (limit 60).
  There setup was +16.0 ps, hold +2.4 ps, power 46.128 mW (goal 46.574) and hold buffers 7.74% of the cell area.
  A copy of the leaf driver made in the touch-up passed `clocks` but left hold at -7.6 ps at FF and two signal
  pins at 134.2 ps at SS, and was reverted. The expander's trim now judges clock leaves at 60 ps at SS (aaef7c4),
  which gives slot 1's far registers a buffer at their centre. That trim routes clean, and the touch-up after it
  starts at hold -10.0 ps on its own extraction and adds 65 hold buffers (run 069), on top of a hold-buffer share
  of 7.74% after the first touch-up (limit 8%). Its route, the expander's sign-off, the top, flat timing and the scan
  flush on the new netlists had not finished when this was written. A trial top
  on the first touch-up's views reached its final stage (flow setup +22.4 ps, hold buffers 6.15%, SLVT 0.7%) and
  was not signed off. The expander's flow routes in full twice, in its route stage and again in its ECO stage,
  which took 2 h 18 min and 2 h 13 min at six threads in run 068. By run 068's stage times, `make signoff` on this
  RTL would take about eight hours from an empty build. Runs 068 and 069 therefore build the levels stage by stage
  in one clean checkout, whose stage hashes let each stage be checked and kept.
- Every ECO route of run 068's expander stops once on DRT-1231 at the SE pin of `u_rate/rate_lane_mask[3]`, a
  flop about 6.4 um east of the upper rate RAM's pin edge, and the flow's second attempt then routes clean (run
  069). The first attempt costs about ten minutes each time.
- D0 keeps B0's outline, whose die areas the sign-off goals hold, while its partitions hold more logic than the
  first implementation for which the specification gives the starting utilizations: the bank's cells start at
  57.5% (target check; 54% in the specification) and the expander's at 56.3% (floorplan check; 52%), and once
  placed they fill 62.7% and 60.8%, over the floorplan check's allowance of 8 points. The check lists both as
  misses for D0 (`FLOORPLAN_MISSES_cpa_bank_D0` and `FLOORPLAN_MISSES_cpa_expander_D0` in the Makefile) and
  prints them as `MISS`.
- The lane buffer's rate rests on the regression runs: `one_bank_requests` (1x4 pixels with anchors in turn) shows
  four a cycle when each bank receives a quarter of the samples of every four consecutive requests, and no run
  draws other streams that meet that rule. On the random-anchor runs the RTL takes 57 to 72 cycles a stream more
  than a schedule of the stated buffer with no cycle of its own (1x4) and 11 to 14 more (2x2), which the bench
  prints and does not bound.
- The pipeline model checks the credit rule with 2 credits, where the count never falls; a lowered count and its
  refill rest on the RTL's assertion and on the bank unit bench's every-cycle check of the credits. No model
  property measures what the two kept writes buy: the switch that removes them fails only a property whose ghost
  budget uses the adopted rule, and the rate rests on the regression runs.

- The C0 measures were not judged by a power estimate at placement or after the clock tree before a routed run:
  the clock gates were chosen from the B0 breakdown (run 046), the first C0 partitions went on to routing without
  one (run 051), and their gain was first measured on the routed databases (runs 052, 053).
- D0 is signed off in development runs only (run 065, `make signoff RECORD=1` from a clean checkout in 193
  minutes); release 1.3 was not run.
- The SDC's 80 ps limit on clock paths was judged by nothing before run 064: the timer's slew report ignores
  `set_max_transition -clock_path`, sign-off's electrical check did not show it, and flat timing listed clock pins
  only above 99 ps. The clock nets of A0 to C1 have not been checked against it. The bank's trim judges its own
  clock network by tracing it (`flow/d0/trim_edits_bank.tcl`); the expander's trim judges only register clock
  pins, at 60 ps (`flow/d0/trim_edits_expander.tcl`), and the top has no such step, so flat timing is the only
  judge of their trees against 80 ps. In run 065 it reads the expander's clock pins up to 78.93 ps at SS
  (`FLAT TRANSITION func slow clock` and `shift slow clock`, at `clkbuf_leaf_8_clk_core_regs/A`), 1.07 ps under the
  limit: nine leaf buffer inputs on the two BUFx12 trunk nets of its register tree reach 72 ps or more. No pin of a
  bank's or the top's clock network reaches 72 ps at any corner.
- The bank's port skew step raises leaf drivers against sign-off's 62.5 ps less a margin of 4 ps that the script
  sets, on the trim's own timing. That timing read the drain's late port registers 75.1 ps after the mean, where
  sign-off of the same tree without the step read 62.9 ps (run 064).
- The wide-leaf split of the tree stage (`flow/common/cts_post.tcl`) can move every sink of a leaf to new buffers:
  the bank's `clkbuf_leaf_22_clk_core` drives no load and stays on its trunk net (run 064).
- A queued operation on an address whose entry heads the drain order joins nothing, so a full queue of one
  address leaves one operation at a time, about six cycles apart, while the address's samples wait (the
  regression runs, run 062). It follows from the head rule of finding 4 and was left as it is.
- The bank's global route clears only with no M4 to M6 tracks held back (`flow/cpa_bank/route_pre.tcl`), and the
  band over the operand RAM stays the most congested part of the bank (run 062).
- The pipeline model's drain bound of 20 cycles holds for its conflict queue of two: with three it needed 40
  under the join's first form (run once outside `make model`, not repeated for the current join).
- The property `stall_cause` of both models restates the stall rule, so it cannot fail on the adopted models and
  only tells the earlier rules from the new ones; the read-port rule is in the pipeline model alone; and the
  locked top-level bench still replays the earlier `HIT_WINS_READ_PORT` trace, which is now a forwarded combine
  (bank protocol notes, run 063).
- Two message-model case files, `tests/cases/murphi_messages_join_any_class.txt` and
  `murphi_messages_join_full_entry.txt`, print their last L2 word with the wrong address and no value: rumur's
  symmetry reduction swaps the two addresses between steps, and `model/murphi_trace_to_case.py` does not follow
  the swap. The property that fails and the steps before are right, and the bank unit bench lays out its traces
  from the steps.
- `make hooks-check` reads each level's hooks from its `config.mk`. The bank's and the expander's global-route hooks
  (`flow/cpa_bank/route_pre.tcl`, `flow/cpa_expander/route_pre.tcl`) are passed by the Makefile and enter their
  level's grt hash by the same rule, so the check does not see them.
- The top's touch-up edits (`flow/d0/touchup_edits_top.tcl`) repeat the ECO stage's input-port delay step and the
  partitions' far-load centring rather than share them, because `flow/common/eco.tcl` is in every level's ECO hash
  and a shared procedure would lay every level out again (duplicates check, run 063).
- The bank's trim edits (`flow/d0/trim_edits_bank.tcl`) repeat their eight lines that raise a clock driver one size
  in the clock-path and port-skew steps. A shared procedure would change the trim's hash and lay the bank and the top
  out again (duplicates check, run 064).
- Each D0 partition's touch-up runs again whenever its edit script changes; on the expander its edits find nothing,
  and the expander rebuilt in run 065 reads run 060's sign-off figures to the digit.
- C1 is signed off in development runs only (run 058) and was not released.
- A0 to C1 keep the faults of the function that D0 mends and do not time hold between the two clocks in shift
  (errata, integration notes section D0).
- The sign-off mutants of the top run only the top-level bench, which accepts either result of a FADD fold near
  overflow and reads of 0 early after a register reset, so mutants in the new overflow test and in the wait
  states are caught by the unit benches and the regression runs, which sign-off does not run.
- A0, B0 and C0 keep their signal transitions over the limit at top buffers on the banks' scan chains (errata
  above, run 057). C1 closes them.
- The port budgets from the top's context model the top's wire as a load and as a transition that leaves room
  for it at the pin. Behind a long wire inside the partition that model is short of flat timing: the C0 bank's
  `scan_out[4]` met its budget while flat timing read 115.2 ps at its far load (run 057). Flat timing, which
  judges C1's transitions, is the check that holds them.
- C1's masked routing reads held nets as special wires, and the router does not keep M3's corner spacing to
  them: one such violation came up in the bank and one in the top, found by sign-off's routing check, and the
  top's is avoided by a keepout of the scratch design (`flow/c1/cpa_top.keepouts`, run 058).
- C1's bank changes every metal layer of the bank (M1 to M6): held under M4 or M5, the new wire to
  `scan_out[2]` took a longer way and missed its budget (run 058).
- The C0 and C1 top's hold buffers are 7.23% of its cell area (B0 4.51%), close to the 8% limit: the C0 partitions'
  longer clock trees put the top's registers about 70 ps later, and the port paths need hold in proportion to
  the latency under the SDC's 5% derates (run 055).
- C0 keeps B0's outline, so the starting utilizations that the specification gives the first implementation
  (54% bank, 52% expander) do not hold for it: 55.3% and 46.2% (run 051). The target check reports them as not
  applicable for C0.
- The C0 and C1 expander's hold buffers are 6.75% of its cell area, under the 8% limit but six times B0's, because its
  scan chains cross between the lane buffer's gated slots at every bit (runs 051, 054).
- No at-speed capture mode is constrained. Only `func` and `shift` are signed off.
- The hand-off SDC files were once not reproducible byte for byte: in five B0 files of the working build
  `write_sdc` placed the SRAMs' two derate lines elsewhere than in run 032's clean build of the same database.
  Their content is the same, and run 033's clean build wrote all 36 SDC files equal to run 032's.

`.ci/run` is what CI runs on every landing. It runs sign-off's lock, design and bench checks of every D0 level,
with coverage and mutants at the top, the bench on the RTL without the fine clock gates and the regression runs,
beside D0's flow through the bank's placement. It then runs early sign-off of every D0 level and the floorplan,
hook, target, scan flush and four-state reset checks, each with its bad input, the hand-off's supply check,
Liberty supply script and sign-off comparison on small cases with their bad inputs, and the power breakdown on a
small netlist with its own SAIF. The C1 flow's checks (`make c1-budgets-check`, `make c1-checks-fails` and the
wire compares) need the C0 databases and run outside CI.

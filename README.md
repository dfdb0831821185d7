# Dioptase-CPA

Dioptase-CPA is the variable-rate-shading coarse-pixel atomic unit of one GPU memory partition. It takes
non-returning atomics from the shaders, one coarse pixel a request on a 128-bit valid/ready port, looks up the
tile's shading rate, expands the coverage into up to 64 sample operations, sorts them by word address into four
banks, combines operations that meet on one address while they wait, and drains them to four L2 slices over
80-bit ports. It is built in ASAP7 at 800 MHz as a top level (`cpa_top`) over one expander partition
(`cpa_expander`) and four copies of one bank partition (`cpa_bank`), with 14 SRAM macros.

![Top level after routing over the partitions (run 019)](runs/pictures/cpa_top_6_final.png)

The design is not signed off as a whole. The RTL is frozen (see the plan, "RTL freeze and outline"); later
changes carry their reason from a run. Every level has been routed to GDS, mended by the ECO stage on its routed
database, and run through the whole sign-off at commit 06ee446 (runs 017, 018 and 019): the expander reads
SIGNOFF PASS, the bank SIGNOFF OPEN on five clock pins. The top's full run read SIGNOFF FAIL on one check,
mutants, whose bench did not start (the tool reported "Text file busy"; run alone on the same layout, mutants
passed), and was otherwise open on IR drop and levels (run 019). Figures below name the run that made them, and
figures that rest on the SRAMs' typical-only views are estimates. This landing's sign-off figures are recorded in runs/signoff.csv.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, expander | 800 MHz at SS | setup +79.6 ps, hold +8.7 ps (sign-off, all corners and modes) | run 018 |
| clock, bank | 800 MHz at SS | setup +8.8 ps, hold +6.1 ps | run 017 |
| clock, top | 800 MHz at SS | setup +184.9 ps, hold +6.7 ps (sign-off, both modes, every corner; partitions by their views) | run 019 |
| flat timing | whole hierarchy, every mode and corner | func: SS setup +11.9 ps, hold +24.9 ps; FF hold +1.9 ps; TT setup +332 ps, hold +13.7 ps. shift: setup over 1 ns, hold as func | run 019 |
| throughput | 4 sample operations a cycle | 4,000 a kilocycle | bench run `workload` |
| latency | at most 15 cycles | 11 cycles | bench run `workload` |
| cells | about 117,000 placed | 4 x 27,497 (bank) + 23,304 (expander) + 11,052 (top) = 144,344 standard cells with buffers, scan and repair | runs 017 to 019 |
| outline | about 1.6:1 | 261.90 x 159.84 um, 1.64:1 | plan, RTL freeze |
| starting utilization | 54% bank, 52% expander (within 0.5 points) | bank 54.61%, outside its window by 0.11 points since the gate-enable RTL of run 015; expander 51.75% | own target check, runs 017 and 018 |
| top channels | at most 12 um | spine 11.61 um | own target check, run 019 |
| SLVT share | at most 28% | 1.4% bank, 0.1% expander, 0.6% top | own target check, runs 017 to 019 |
| hold buffers | under 8% of cell area | 2.10% bank, 1.26% expander, 2.49% top | own target check, runs 017 to 019 |
| IR drop | 3% (2% top, 1% partition) | bank 0.735%, expander 0.37%; top 2.15% (VDD) and 2.21% (VSS), over its limit | sign-off ir, runs 017 to 019 |
| clock insertion, top | balanced to the partitions | clk_core 564 ps mean at SS, 67 ps spread at port registers; clk_ahb 195 ps, 13 ps | own target check, run 019 |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (top) | sign-off coverage, run 019 |
| mutants | 26 of 30, 14 of 20 in control | 29/30, 18/20 (top; survivors answered in the verification notes) | sign-off mutants, run 019 |
| scan | chains of at most 512 flops | bank 8 x 448, expander 8 x 357, top 4 x 412 + 305; the flush returns its pattern on all 45 chains (19,132 flops) of the final netlists, whole hierarchy | scan flush, run 019 |

What keeps each level short of SIGNOFF PASS, as `signoff/pending` lists with figures: the bank's five flop clock
pins at 70.8 ps of slew at TT (limit 60), all on one clock leaf 89 um wide; at the top, static IR drop 0.15 to
0.21 points over 2%, and the levels check, which waits on the bank's PASS. The ECO stage
(`flow/common/eco.tcl`) cleared the bank's setup and slew misses, the expander's scan_out slews, and the top's
scan_en hold and slew and its FF hold misses.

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
| `make unit` | the unit tests of the combine unit, bank, expander and top units |
| `make model` | both Murphi models, and every faulty rule of the reviews, which must fail (about 6 minutes) |
| `make bank-views`, `make expander-views` | a partition to GDS, through the ECO stage on its routed database, and its LEF and Liberty views |
| `make top-final` | the top from synthesis to GDS over the partitions' views |
| `make targets-check LEVEL=...` | the project's own targets: SLVT share, hold buffers, utilization, channels, port clocks |
| `make scan-flush`, `make xreset` | scan shift through every chain, four-state reset simulation |
| `.ci/run` | what CI runs on every landing |

## Open items

The list of misses stands in `signoff/pending`. Open work: the bank's 89 um clock leaf (a split of its far sinks
onto a buffer of their own was tried in a scratch run and cleared the clock pins, but needs a second repair round
for hold, see run 017); the top's IR drop, by its power grid or more supply points; the bank's starting
utilization, 54.61% against 54% within 0.5 points since the RTL change of run 015; the B0 stepping.

`.ci/run` fails on that miss: a run from an empty checkout at commit e858709 passed the bench, coverage, mutants,
early sign-off and floorplan checks and stopped at `make targets-check LEVEL=cpa_bank` (TARGET FAIL utilization
54.61%), about 29 minutes in, so its later steps (scan flush and four-state reset) did not run there; both passed
when run by hand on this landing's databases. The check stays as it is until the bank's outline is widened by
about 2 um, which moves the top's outline too.

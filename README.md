# Dioptase-CPA

Dioptase-CPA is the variable-rate-shading coarse-pixel atomic unit of one GPU memory partition. It takes
non-returning atomics from the shaders, one coarse pixel a request on a 128-bit valid/ready port, looks up the
tile's shading rate, expands the coverage into up to 64 sample operations, sorts them by word address into four
banks, combines operations that meet on one address while they wait, and drains them to four L2 slices over
80-bit ports. It is built in ASAP7 at 800 MHz as a top level (`cpa_top`) over one expander partition
(`cpa_expander`) and four copies of one bank partition (`cpa_bank`), with 14 SRAM macros.

![Top level after placement over the routed partitions (run 007)](runs/pictures/cpa_top_3_place.png)

The design is not signed off. The RTL is frozen (see the plan, "RTL freeze and outline"). Both partitions have
been routed to GDS and run through the whole sign-off once, and the top has been placed over their abstracts.
The top's clock tree and routing were started but have not landed. Figures below name the run that made them,
and figures that rest on the SRAMs' typical-only views are estimates.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, expander | 800 MHz at SS | setup +18.9 ps, hold +2.0 ps (sign-off, all corners) | run 008 |
| clock, bank | 800 MHz at SS | setup -12.1 ps at SS (one clock-gate enable), hold +6.4 ps | run 006 |
| clock, top | 800 MHz at SS | placed: setup +106.8 ps, hold +13.0 ps (ideal top clock, estimate) | run 007 |
| throughput | 4 sample operations a cycle | 4,000 a kilocycle | bench run `workload` |
| latency | at most 15 cycles | 11 cycles | bench run `workload` |
| cells | about 117,000 placed | 4 x 27,770 (bank) + 23,618 (expander) + 10,071 (top) = 144,769 standard cells with buffers and scan | runs 005 to 007 |
| outline | about 1.6:1 | 259.74 x 159.84 um, 1.62:1 | plan, RTL freeze |
| starting utilization | 54% bank, 52% expander | 54.1% (run 006); expander 52.0% in run 005 but 51.2% in run 008, whose synthesis came out 49 um2 smaller: a miss | own target check |
| top channels | at most 12 um | spine 11.61 um | plan, run 007 |
| SLVT share | at most 28% | 1.6% bank (run 006), 0.2% expander (run 008) | own target check |
| hold buffers | under 8% of cell area | 3.2% bank (run 006), 1.3% expander (run 008, 7.0% in run 005) | own target check |
| IR drop | 3% (2% top, 1% partition) | bank 3.19%, expander 0.62% (partition) | runs 006, 005 |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (top) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29/30, 18/20 (top) | sign-off mutants |
| scan | chains of at most 512 flops | bank 8 x 448, expander 8 x 357, top 4 x 412 + 305; flush passes on both partitions | scan flush |

Each partition's sign-off verdict is SIGNOFF FAIL: the expander (run 008) misses only the slew of 7 signal pins
by 3.6 ps, the bank (run 006) four checks. `signoff/pending` lists every miss with its figure and reason.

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
| `make bank-views`, `make expander-views` | a partition to GDS and its LEF and Liberty views |
| `make top-final` | the top from synthesis to GDS over the partitions' views |
| `make targets-check LEVEL=...` | the project's own targets: SLVT share, hold buffers, utilization, channels, port clocks |
| `make scan-flush`, `make xreset` | scan shift through every chain, four-state reset simulation |
| `.ci/run` | what CI runs on every landing |

## Open items

The list of misses stands in `signoff/pending`. Open work: the top's clock tree, routing and sign-off; the
fixes of commit 1a0ad8c (SRAM clock buffers, hold-aware SRAM clocks, M5 straps off the south pins, reset-aware
RTL checks) run so far only on the expander; the bank's clock-gate enable path and IR drop; a placement blockage
over the spine; flat timing of the whole hierarchy; the B0 stepping.

# Dioptase-CPA

Dioptase-CPA is the variable-rate-shading coarse-pixel atomic unit of one GPU memory partition. It takes
non-returning atomics from the shaders, one coarse pixel a request on a 128-bit valid/ready port, looks up the
tile's shading rate, expands the coverage into up to 64 sample operations, sorts them by word address into four
banks, combines operations that meet on one address while they wait, and drains them to four L2 slices over
80-bit ports. It is built in ASAP7 at 800 MHz as a top level (`cpa_top`) over one expander partition
(`cpa_expander`) and four copies of one bank partition (`cpa_bank`), with 14 SRAM macros.

![Top level after routing over the partitions (run 014)](runs/pictures/cpa_top_6_final.png)

The design is not signed off. The RTL is frozen (see the plan, "RTL freeze and outline"); later changes carry
their reason from a run. Every level has been routed to GDS and run through the whole sign-off: the bank (run
015), the expander (run 013) and the top over the views of runs 010 and 011 (runs 014 and 016). Figures below name
the run that made them, and figures that rest on the SRAMs' typical-only views are estimates. The figures come
from the commits named in each run record; this landing's sign-off figures are recorded in runs/signoff.csv.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, expander | 800 MHz at SS | setup +81.3 ps, hold +2.5 ps (sign-off, all corners) | run 013 |
| clock, bank | 800 MHz at SS | setup -1.2 ps at one endpoint, hold +4.5 ps | run 015 |
| clock, top | 800 MHz at SS | setup +91.8 ps; hold -5.1 ps at FF on 11 scan links (func), -361 ps from scan_en in shift | run 014 |
| flat timing | whole hierarchy | func SS setup -29.7 ps (run 010's bank), hold -5.8 ps; FF hold -13.8 ps on scan links into the expander | run 014 |
| throughput | 4 sample operations a cycle | 4,000 a kilocycle | bench run `workload` |
| latency | at most 15 cycles | 11 cycles | bench run `workload` |
| cells | about 117,000 placed | 4 x 27,377 (bank, run 010) + 23,842 (expander, run 011) + 11,262 (top) = 144,612 standard cells with buffers and scan | run 014 |
| outline | about 1.6:1 | 259.74 x 159.84 um, 1.62:1 | plan, RTL freeze |
| starting utilization | 54% bank, 52% expander | bank 54.1% (run 006); expander 51.75% at 49.734 um (runs 011, 013) | own target check |
| top channels | at most 12 um | spine 11.61 um | own target check, run 014 |
| SLVT share | at most 28% | 1.6% bank (run 006), 0.0% expander (run 013), 1.3% top (run 014) | own target check |
| hold buffers | under 8% of cell area | 3.2% bank (run 006), 1.24% expander (run 013), 3.55% top (run 014) | own target check |
| IR drop | 3% (2% top, 1% partition) | bank 0.735% (run 010) and pass (run 015), expander 0.37% (run 013); top not yet judged | sign-off ir |
| clock insertion, top | balanced to the partitions | clk_core 600 ps mean at SS, 56 ps spread at port registers; clk_ahb 194 ps | own target check, run 014 |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (top) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29/30, 18/20 (top) | sign-off mutants |
| scan | chains of at most 512 flops | bank 8 x 448, expander 8 x 357, top 4 x 412 + 305; flush passes on both partitions | scan flush |

Each level's sign-off verdict is short of SIGNOFF PASS. The bank misses setup by 1.2 ps and has small slew misses,
the expander misses only the slew of six scan_out ports, and the top's open items are scan_en's hold in shift,
scan_en's slew and a 5 ps hold miss on scan links. `signoff/pending` lists every miss with its figure and reason.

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
| `make bank-views`, `make expander-views` | a partition to GDS and its LEF and Liberty views |
| `make top-final` | the top from synthesis to GDS over the partitions' views |
| `make targets-check LEVEL=...` | the project's own targets: SLVT share, hold buffers, utilization, channels, port clocks |
| `make scan-flush`, `make xreset` | scan shift through every chain, four-state reset simulation |
| `.ci/run` | what CI runs on every landing |

## Open items

The list of misses stands in `signoff/pending`. Open work: scan_en's budgets in shift at the top (its two clocks
reach their registers 400 ps apart); an ECO stage on the routed databases for the last slews and the bank's 1.2 ps;
the top over the latest partitions (bank run 015, expander run 013), whose timing views are not yet written from
those runs; flat timing in shift and at the typical corner; the B0 stepping.

# Dioptase-CPA

Dioptase-CPA is the variable-rate-shading coarse-pixel atomic unit of one GPU memory partition. It takes
non-returning atomics from the shaders, one coarse pixel a request on a 128-bit valid/ready port, looks up the
tile's shading rate, expands the coverage into up to 64 sample operations, sorts them by word address into four
banks, combines operations that meet on one address while they wait, and drains them to four L2 slices over
80-bit ports. It is built in ASAP7 at 800 MHz as a top level (`cpa_top`) over one expander partition
(`cpa_expander`) and four copies of one bank partition (`cpa_bank`), with 14 SRAM macros.

![Expander partition after placement](runs/pictures/cpa_expander_place.png)

The design is not signed off. The RTL, the testbench and the bank protocol models are complete; the partitions
have been synthesized and placed, and the top has not yet been laid out.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C | placed, not yet routed | runs 001, 002 |
| throughput | 4 sample operations a cycle (4,000 a kilocycle) | 4,000 a kilocycle | bench run `workload`, commit 5653ab6 |
| latency | at most 15 cycles, request to first L2 operation | 11 cycles | bench run `workload`, commit 5653ab6 |
| cells | about 117,000 placed | 116,239 at first synthesis (bank 22,355 x 4, expander 18,721, top 8,098) | Yosys, SS RVT, before scan and repair |
| expander placed setup slack | no worse than -62 ps at this stage | +35 ps at SS, ideal clocks (estimate) | run 001 |
| bank placed setup slack | no worse than -62 ps at this stage | -0.8 ps at SS, ideal clocks (estimate) | run 002 |
| starting utilization | 54% bank, 52% expander | 55.6% bank, 53.5% expander after placement | runs 001, 002 |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 (top); 29/30, 19/20 (bank); 30/30, 20/20 (expander) | sign-off mutants check |
| hold, transition, IR, Vt mix, hold buffers | see the plan | not yet measured | routing not run |

Figures that rest on the SRAM views are estimates, because the views carry one typical table.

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
| `make bank-place`, `make expander-place` | the flow of a partition through placement |
| `.ci/run` | what CI runs on every landing |

## Open items

The list of misses stands in `signoff/pending`. The main open work is the layout of the top level, clock trees,
routing, the sign-off runs at every level, coverage and the B0 stepping.

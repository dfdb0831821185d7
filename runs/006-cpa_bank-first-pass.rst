Bank to GDS and its first full sign-off run
===========================================

``make bank-views`` took the bank from the placement of commit b4fa749 (conflict RAM at x 10.8 um, mirrored;
SRAM clocks balanced on the register tree without their own buffers) through the clock tree, global and
detailed route, finish, GDS and the three timing views, on 6 threads. Detailed routing took 45 minutes, most of
it in pin access. The full ``signoff run`` took 11 minutes. Figures through the SRAMs rest on their typical-only
views and are estimates.

Results
-------

============================== ====================================================
figure                         value
============================== ====================================================
global route overflow          0 (the run with the RAM at x 52 um did not converge, run 004)
setup after the tree, SS       -0.07 ps (-57.4 ps in run 004); operand RAM clock moved from 372 to 95 ps
starting utilization           54.11% (3_1, own target check), 59.1% at the end
placed standard cells          27,770, 440 SLVT (1.6%)
hold buffers                   1,596, 3.18% of the cell area (limit 8%)
router violations, DRC         0, 0
setup slack, sign-off          -12.1 ps at SS (one endpoint), +143.9 ps at TT, +191.4 ps at FF
hold slack, sign-off           +16.4 ps at SS, +13.4 ps at TT, +6.4 ps at FF
clock latency and skew         313 ps at SS, 96 ps skew, 67 ps port skew
power, IR drop                 21.9 mW (14.9 mW in the two SRAMs), 3.19% drop (limit 1% inside a partition)
coverage, gate-level runs      100% lines and branches, 18 of 18 gate-level runs
============================== ====================================================

Sign-off passed 23 checks and failed 5:

::

  FAIL  slack        setup/func/SS: -0.012054 ns, u_input/head_word[41]$_DFF_P_/QN to u_pipe_gate/u_icg/ENA
  FAIL  electrical   slew/func/SS: 57 pins over; worst u_operand_ram/u_ram/wclk 0.2869 ns (at most 0.15)
  FAIL  clocks       slew/func/TT: 72.431 ps (at most 60), u_conflict/entry_q[30][3]$_DFFE_PP_/CLK; 4 of 3583
  FAIL  ir           drop/VDD: 3.1921 % (at most 1), 22.3 mV at u_operand_ram/u_ram (90.52, 8.544)
  ERROR record       runs/signoff.csv has no row for cpa_bank

Causes and next steps
---------------------

- The one setup miss is the pipeline clock gate's enable. The gate sits near the root of the tree (about
  140 ps) while the registers that make its enable are leaves (about 330 ps), so the enable loses the whole
  branch delay. Repair brought it from -62 ps at global route to -12 ps. Cloning the gate toward its leaves,
  or placing it by hand deeper in the tree, is the next step.
- The operand RAM's clock pins hung straight on a net near the root (0.287 ns of slew at the pins). The
  SRAM clock buffers of commit 1a0ad8c give each SRAM a driver of its own; they are not in this run.
- IR drop: the partition grid is fed only over its M6 pins in this check, and the operand RAM draws its 3 mW
  in the middle of the south edge, 8 um from the nearest M6 strap pair. The drop budget of 1% inside a
  partition needs a denser M5/M6 grid over the RAM or an M7 feed from the top; not yet changed.
- The flow's own final report gave -12.05 ps as well, so the flow and sign-off agree here.

Spread of the single-cycle loops
--------------------------------

flow/report_loops.tcl measured the cells of each loop unit on this run's final database (and the expander's
lanes on run 008's). The plan keeps each loop compact and fences it where placement spreads it:

::

  loop lookup                  12471 cells   1708.1 um2 in  131.0 x  36.2 um,  36.0% filled
  loop fp32_add                 2397 cells    239.9 um2 in   47.8 x  21.1 um,  23.8% filled
  loop drain                    1343 cells    181.5 um2 in   84.7 x  17.3 um,  12.4% filled
  loop lane_pick_0              1831 cells    504.6 um2 in   33.7 x  87.2 um,  17.2% filled
  loop lane_pick_3              1826 cells    501.7 um2 in   30.3 x 117.2 um,  14.1% filled

Every loop is spread well beyond its own area, so by the plan's rule each needs a region. None of the loop
paths is among the failing ones in this run, but the region constraints are still to be written. The figures
count whole units, which hold more than the loop itself.

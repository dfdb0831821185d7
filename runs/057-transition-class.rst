Transition class of A0, B0 and C0, and port budgets from the top's context
==========================================================================

Release 1.2's flat timing reported, without judging them, signal transitions over the limit at top buffers fed
from the banks' ``scan_out`` pins. We listed the whole class in every revision and found the causes. Flat timing
now lists, in each session, every net with a pin at nine tenths of its transition limit or above (``FLAT NET``
lines, commit acb351d), and ``flow/c1/transition_class.py`` adds each listed net's wires inside and outside the
partitions, from the sign-off exports' DEF, and the transition at the partition pin.

All figures come from run 056's build folder (release 1.2, commit fe1b10e): flat timing of each revision in both
modes at SS, TT and FF (18 sessions, one thread each), the levels' own sessions at SS, and the top's own session
at SS over the partitions' views. The watch levels are 135 ps for A0 and 99 ps for B0 and C0 (nine tenths of 150
and 110 ps), and 72 ps on clock nets. The reports are ``runs/reports/057-class-a0.txt``, ``-b0.txt`` and
``-c0.txt``.

The class
---------

No clock net reached 72 ps in any revision, mode or corner. Every signal net that crosses a partition pin and
reaches the watch level is listed below, worst far load first, at SS, where every one of them is worst.

========= ============================ ============= ============ ============ ========== ========== ==========
revision  partition pin                driver, from  wire inside  wire at top  pin alone  pin (view) far load
                                       its pin (um)  (um)         (um)         (ps)       (ps)       (ps)
========= ============================ ============= ============ ============ ========== ========== ==========
A0        ``u_bank_2/scan_out[3]``     BUFx3, 56     56.2 (M6)    88.3 (M3)    108.0      110.7      **163.1**
B0        ``u_bank_1/scan_out[4]``     BUFx3, 64     63.8 (M6)    67.8 (M3)    99.3       88.9       **121.6**
B0        ``u_bank_2/scan_out[4]``     BUFx3, 64     63.8 (M6)    83.4 (M3)    99.3       81.0       **116.5**
B0        ``u_bank_1/scan_out[7]``     BUFx4, 64     64.6 (M6)    68.0 (M3)    89.4       73.3       **112.3**
B0        ``u_expander/req_data[*]``   top BUFx2-6f  21.6 to 47.8 40.1 to 60.8 --         91 to 98   99.9-108.6
C0        ``u_bank_3/scan_out[2]``     BUFx4, 61     62.2 (M3/M4) 48.5 (M3)    103.2      72.0       **132.0**
C0        ``u_bank_1/scan_out[4]``     BUFx4, 52     52.5 (M6)    67.8 (M3)    87.1       78.6       **115.2**
C0        ``u_bank_1/scan_out[3]``     BUFx3, 46     46.5 (M6)    44.5 (M3)    95.3       82.1       104.1
C0        ``u_bank_1/scan_out[6]``     BUFx4, 56     56.7 (M6)    67.0 (M3)    89.8       75.5       104.0
C0        ``u_bank_3/scan_out[4]``     BUFx4, 52     52.5 (M6)    44.7 (M3)    87.1       73.2       103.4
C0        ``u_bank_1/scan_out[5]``     BUFx4, 53     52.7 (M6)    67.9 (M3)    69.9       65.8       100.2
========= ============================ ============= ============ ============ ========== ========== ==========

"Pin alone" is the partition's own timing at SS with the plan's 10 fF on the pin, "pin (view)" the transition
that the partition's Liberty view gives the top's own timing at that pin. The B0 row for ``req_data`` stands for
seven expander inputs (bits 90, 99, 102, 106 and 108 to 110) driven by top buffers, whose far loads are the expander's
input buffers. C0 lists no input.

The nets inside one level were also listed: in A0 three bank nets (in each of the four copies) and one expander
net, from 137.3 to 148.9 ps, in B0 130 nets up to 107.2 ps, and in C0 the bank's ``u_lookup/place8632`` at 100.8
ps (in each of the four copies). Each is within its level's limit and judged by that level's own sign-off, which passed.

Causes
------

- **Where the partition's driver sits.** Each bank scan chain ends in a buffer that placement put near the
  chain's last flop, 46 to 64 um from the pins, which sit together at the bank's left edge. One BUFx3 or BUFx4
  drives that wire and the top's wire beyond the pin, 45 to 88 um of M3 to a top buffer.
- **The port budget.** The bank is signed off with a BUFx2's 10 fF on every pin and the 110 ps limit at the pin.
  The top's wire and its load come to 6 to 11.5 fF, close to the budget, but its resistance slows the edge after
  the pin, and the budget gave the pin no room for that: ``scan_out[2]`` left the C0 bank at 103.2 ps and reached
  ``place2609/A`` at 132.0 ps.
- **The view's model of the pin.** The Liberty view gives the top the transition at the driver inside the
  partition, not at the pin after its 50 to 60 um of wire (``scan_out[2]``: 72.0 ps in the view, 103.2 ps in the
  bank's own timing), so the top's own sign-off saw every far load under the limit. Only flat timing sees both
  wires from one driver.
- **The input budget** (B0 only). The expander's ``req_data`` inputs are budgeted with a BUFx2 at the pin, which
  leaves out the top's 50 to 60 um of wire between the driver and the pin.

Flat timing now judges transitions in C1 with ``--require-met`` (every signal net at most 110 ps, every clock net
at most 80 ps), and fails on a bad input: a 50 ps signal limit on the C0 bank failed its session at
``scan_out[2]`` (103.20 ps) and the 110 ps limit passed it.

Port budgets from the top's context
-----------------------------------

``flow/c1/port_budgets.py`` (``make c1-budgets``) writes the C1 partitions' budgets from the C0 top's final netlist
and SS parasitics of its sign-off run and the C0 partitions' SS views. For each partition pin it takes the worst
copy:

- an output's load is the top's wire and the pins that it reaches, and its transition limit leaves room for the
  top's wire: with w squared the far load's transition squared less the pin's in the top's own timing, the pin may
  have sqrt(110^2 - w^2);
- an input's driver is the weakest cell that drives it in the top, by drive resistance at SS, where another
  partition's output is traced to the cell inside that partition;
- each budget is the harsher of this and the plan's (a BUFx2, 10 fF, 110 ps). Pins tied by a cell in every copy
  (``bank_id``) and the clock keep the plan's.

The loads beyond the plan's 10 fF are set as wire load ahead of the B0 constraints, because a load set after the
port budgets is timed wrongly: in one session on the C0 bank, 30 fF set after the constraints gave 94.6 ps at
``scan_out[2]`` (the SPEF's wire was dropped from the net), and set before them 221.1 ps, as did 20 fF of wire
load ahead of them. A driving cell set afterwards was timed as one set before (14.63 ps at the first load in
both). The driver file therefore follows the B0 constraints.

================== ============== ============ ======== ============ ============
bank pin           context load   w (ps)       pin (ps) budget load  budget limit
================== ============== ============ ======== ============ ============
``scan_out[2]``    10.49 fF       38.0         106.1    10.5 fF      103.2 ps
``scan_out[4]``    11.49 fF       40.9         92.5     11.5 fF      102.1 ps
``scan_out[5]``    11.50 fF       43.1         75.7     11.5 fF      101.2 ps
``scan_out[3]``    9.00 fF        28.4         95.3     10.0 fF      106.2 ps
``scan_out[6]``    9.95 fF        31.9         89.8     10.0 fF      105.2 ps
================== ============== ============ ======== ============ ============

"pin" is the C0 bank's own transition at SS under the context load. The other bank outputs keep 10 fF with limits
from 105.5 to 109.9 ps, and every bank input keeps the plan's BUFx2, which no top driver is weaker than. In the
expander 43 configuration inputs are driven by INVx1 in the top and get that driver; ``req_ready`` gets 107.2 ps.
The full lists are ``runs/reports/057-budgets-bank.txt`` and ``-expander.txt``.

Sign-off's electrical and sdc checks with the C1 budgets on the C0 databases, each with its own ``--out``:

::

    cpa_bank-c1 on the C0 bank:
    FAIL  electrical   11 of 13 items passed, 108 s
            fail slew/func/SS: 1 pins over; worst scan_out[2] 0.1061 ns (at most 0.1032)
            fail slew/shift/SS: 1 pins over; worst scan_out[2] 0.1061 ns (at most 0.1032)
    cpa_expander-c1 on the C0 expander:
    PASS  electrical   13 of 13 items passed, 74 s

The C0 bank fails on ``scan_out[2]``, and the expander passes, so C1's expander can be C0's database. Both sdc
checks passed with the per-pin loads and drivers of the port files.

What the budget misses
----------------------

The C0 bank's ``scan_out[4]`` passes its budget (92.5 ps against 102.1) while flat timing reads 115.2 ps at its
far load in ``u_bank_1``. The budget treats the pin's edge as a ramp that the top's wire then slows, which holds
for a driver at the pin. Behind 52 um of the bank's own wire the edge at the pin is itself an RC tail, and the
top's wire slows it more than the ramp model says (flat timing gives w of 68.7 ps against 40.9 from the top's
own timing). A lumped load at the pin cannot carry this, so flat timing, which now judges C1, is the check that
holds it, and C1 moves the drivers of both nets over the limit to the pin.

A budget calibrated on flat timing (w from C0's far load against the bank's pin) was tried and set aside: it
asked 76.9 ps of ``scan_out[2]`` at 10.5 fF, which no spare cell of the C0 bank can give (a BUFx2 gives about
80 ps there at SS), and its w belongs to C0's long internal wire, not to the top.

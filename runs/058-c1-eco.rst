C1: a metal-only ECO on C0 that closes the scan outputs' transitions
====================================================================

C1 is C0 with three spare cells joined into the nets that run 057 found over the transition limit, and only
those nets routed again. Every cell and its place, fill included, is C0's in every level, and so is every wire of
every other net. The expander is C0's database unchanged.

The ECO
-------

Each fix goes where run 057 put its cause:

- **The bank's ``scan_out[2]``** failed its port budget from the top's context at the pin (106.1 ps against
  103.2 at SS), because its BUFx4 sits 61 um inside the bank. The inverter pair of the spare cluster beside the
  pins (``spare_000_inv_0`` and ``spare_000_inv_1``, 10 um from the pin) now drives the pin, and the BUFx4 drives
  only the wire to the first inverter.
- **u_bank_1's ``scan_out[4]``** meets its budget at the pin (92.5 ps against 102.1), and it is the top's 68 um
  of wire beyond the pin that took ``place1759/A`` to 115.2 ps. The buffer of the spine cluster 6 um from the pin
  (``spare_003_buf``) now drives that wire.
- **u_bank_3's ``scan_out[2]``** needs both: with the bank's inverter pair alone, flat timing still read 117.7 ps
  at ``place2609/A``, 49 um down the spine, so the spine cluster 15 um from the pin (``spare_005_buf``) drives
  the rest of that wire.

Only the edited nets and the spare clusters' tie nets are routed again (``make c1-bank``, ``make c1-top``), in
a scratch design read from the DEF in which every other net is a special net of fixed shapes, and the new wires
are copied back into the edited database. ``make c1-bank-wires`` and ``make c1-top-wires`` compare the result
with C0 net by net:

::

    bank: WIRES summary nets 30774 byte_identical 30770 differing 4 held_differing 0 layers_changed M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
    top:  WIRES summary nets 10632 byte_identical 10626 differing 6 held_differing 0 layers_changed M1,V1,M2,V2,M3,V3,M4,V4,M5
    expander: WIRES summary nets 23730 byte_identical 23730 differing 0 held_differing 0 layers_changed none

The components (cells, places, orientations, fill and decap), special nets, pins and outline equal C0's in every
level. The stock incremental router, tried on one bank edit for comparison, moved 255 other nets, 111 of them
clock nets, and changed M1 to M6.

========================= =========================================== ==================================================
level                     spares used (net now driven)                nets routed again
========================= =========================================== ==================================================
bank                      ``spare_000_inv_0`` (``c1_scan_out_2_1``),  ``c1_scan_out_2_0``, ``c1_scan_out_2_1``,
                          ``spare_000_inv_1`` (``scan_out[2]``)       ``scan_out[2]``, ``spare_000_low``
top                       ``spare_003_buf`` (``net610``),             ``c1_u_bank_1_scan_out_4_0``, ``net610``,
                          ``spare_005_buf`` (``net625``)              ``c1_u_bank_3_scan_out_2_0``, ``net625``,
                                                                      ``spare_003_low``, ``spare_005_low``
expander                  none                                        none
========================= =========================================== ==================================================

The spares left: 286 in the bank, 204 in the expander and 82 in the top (``make c1-spares-check``), listed in
``flow/c1/cpa_bank.spares``, ``flow/c1/cpa_top.spares`` and, for the expander, C0's list.

Masks
-----

- **Bank:** M1 to M6 and V1 to V5 change. The spares' pins are on M1 and the port's on M4, and the old route of
  ``scan_out[2]`` used M2 to M4. Held under M4 or M5, the router took the new net from the spare to the pin a
  longer way, and the pin missed its budget (104.9 and 114.6 ps against 103.2), so the new wires use the whole
  stack.
- **Top:** M1 to M5 and V1 to V4 change, with the new wires held under M5, since the old route of ``net610`` used
  M5 and V4, whose shapes go. M6 to M9 and V5 to V8, the power grid's among them, are held, and ``[frozen]``
  judges them.
- **Expander:** unchanged, every layer held. Sign-off refuses a start that is the final layout itself, so its
  ``[frozen]`` start is the DEF that C0's finishing stage wrote.

Attempts
--------

============================================================ ========================================================
attempt                                                      result
============================================================ ========================================================
1. bank: BUFx2 on ``scan_out[4]``, inverter pair on          ``scan_out[4]`` 115.9 ps against 102.1 (14.1 fF: the
   ``scan_out[2]``                                           spare's 13 um to the pin), one M3 corner spacing to a
                                                             held net
2. bank: inverter pair on ``scan_out[2]`` only;              bank budgets met (101.8 ps); flat timing 117.7 ps at
   top: ``spare_003_buf`` on u_bank_1's ``scan_out[4]``      `place2609/A`` (u_bank_3's ``scan_out[2]``)
3. as 2, with ``spare_005_buf`` on u_bank_3's                bank pin 104.9 ps against 103.2
   ``scan_out[2]``, new wires held under M4 (bank)           
4. as 3, BUFx2 in place of the inverter pair                 bank pin 105.8 ps
5. as 2 and 3 with the bank's wires under M5, or on its      M5: 114.6 ps; whole stack: 101.8 ps, met
   whole stack                                               
6. as 5 (whole stack), top under M5                          top routing: one M3 corner spacing between ``net610``
                                                             and the held ``delaynet_85_clk_core`` at
                                                             ``place1759/A``; three router seeds gave the same
7. as 6, with an M3 keepout beside the clock net's via       clean
   in the scratch design (``flow/c1/cpa_top.keepouts``)      
============================================================ ========================================================

The router treats the held nets as special wires, and it does not keep M3's corner spacing to them (attempts 1
and 6). The keepout, an obstruction of the scratch design only, made it reach ``place1759/A`` another way.

Flat timing
-----------

Flat timing of the C1 hierarchy (``flow/flat_timing.py --revision C1 --require-met``, each level from its C1
sign-off export, named with ``--netlist`` and ``--spef`` for the top and the expander, whose database was copied
again after its sign-off with the same bytes) judges transitions as well as slack, and every session met both:

====== ======== ========== ========= ============================ ====================
mode   corner   setup WNS  hold WNS  worst signal transition      nets at 99 ps or more
====== ======== ========== ========= ============================ ====================
func   SS       +14.75     +11.34    104.1 ps (``place1757/A``)   7
func   TT       +312.99    +12.47    under 99 ps                  0
func   FF       +393.46    +3.64     under 99 ps                  0
shift  SS       +954.14    +11.34    104.1 ps (``place1757/A``)   7
shift  TT       +1051.76   +12.47    under 99 ps                  0
shift  FF       +1105.23   +3.64     under 99 ps                  0
====== ======== ========== ========= ============================ ====================

Slack in ps. No clock net reached 72 ps. The seven nets at SS are u_bank_1's ``scan_out[6]`` (104.1 ps),
``scan_out[3]`` (104.05 ps) and ``scan_out[5]`` (100.2 ps), which C1 leaves as C0 built them, and the bank's
``u_lookup/place8632`` net (100.8 ps) in each copy (``runs/reports/058-class-c1.txt`` gives their wires). The two
nets over the limit in C0:

================================ ============ ============
far load                         C0           C1
================================ ============ ============
``place2609/A`` (u_bank_3)       132.0 ps     under 99 ps
``place1759/A`` (u_bank_1)       115.2 ps     under 99 ps
================================ ============ ============

Sign-off
--------

Every level was signed off as C1 with ``--record`` on the databases of the last attempt (commit f5d0d1b's flow),
the bank and the expander before the top, whose levels check reads their runs:

========== =================== =================== ==================== ========================
level      C0 setup, hold      C1 setup, hold      C1 ``power_mw``      verdict
========== =================== =================== ==================== ========================
bank       +14.7 ps, +3.7 ps   +14.8 ps, +3.6 ps   18.835 mW            SIGNOFF PASS, 29 checks
expander   +66.4 ps, +4.8 ps   +66.4 ps, +4.8 ps   45.608 mW            SIGNOFF PASS, 29 checks
top        +178.7 ps, +6.1 ps  +178.0 ps, +6.1 ps  124.135 mW           SIGNOFF PASS, 30 checks
========== =================== =================== ==================== ========================

Slack at the worst corner and mode, power at TT on the ``workload`` run (estimates, as every figure through the
SRAMs). The goals of C0 stand (20.458, 46.574 and 132.006 mW). The bank's electrical check holds ``scan_out[2]``
to its budget of 103.2 ps and reads 101.8 ps, its frozen check holds the base layers, ports, pins, pin order and
outline, and equivalence with C0's final netlist is proved at every level. The top's IR drop is 0.65%, its clock
skew 80.1 ps and its port skew 62.2 ps (C0: 80.7 and 62.5 ps in sign-off).

The bank's database was built twice from the same inputs during the run, and the second build equals the first
byte for byte (the first sign-off report records its hash). The second build wrote its GDS with a new date, so
the bank was signed off again on it, and those are the figures above.

Own checks on the final databases, all passed:

- targets (``make targets-check ... STEPPING=C1``): SLVT 1.3%, 0.4% and 0.7%, hold buffers 3.84%, 6.75% and 7.23%,
  top channels 11.61 um, port-register spread 58.6, 62.1 and 41.9 ps;
- census: the bank's 31,111 standard cells and 286 unused spares, 48 spare ties and 2 spares in use;
- spares (``make c1-spares-check``): 2 used and 286 left in the bank, none used of 204 in the expander, 2 used and
  82 left in the top;
- grid and macros against C0 (``flow/b0/compare_frozen.tcl``): unchanged at every level;
- scan flush of the C1 netlists: all 8 bank chains, 8 expander chains and 45 top chains return their pattern;
- bad inputs (``make c1-checks-fails``): the wire compare fails on the C1 bank with a list that leaves out the
  edited nets, and on a missing database, and the route check on the edited database before routing;
- ``make handoff REVISION=C1`` wrote 48 files, and ``make handoff-compare`` read 18 of 18 C1 read-backs equal to
  sign-off.

What was not done
-----------------

- Release 1.3 has not been run. Its dry run takes 272 minutes, with the C0 bank's build first on the chain.
- The masked router does not keep M3's corner spacing to held wires. The route check of the flow does not see
  it; sign-off's routing check did, and a keepout in the scratch design mended the one case.
- The port budget misses part of the interplay of a partition's internal wire with the top's (run 057), so flat
  timing remains the check that holds the far loads.

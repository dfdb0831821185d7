Top with partition-pin hold padding: SIGNOFF PASS at every level
================================================================

``make top-final`` at commit 580a715 reran the top from its ECO stage on the routed database of run 025 (the
partitions' ECO stamps were brought forward for the new ``eco.tcl``: its added step runs only where
``ECO_PARTITION_HOLD_MARGIN`` is set, which the partitions leave unset, so their databases are what that script
makes). The ECO inserted 41 hold buffers (8 ps margin), raised 3 signal drivers, put 12 BUFx2 in front of 11
partition input pins under 30 ps of hold at FF by the partitions' views (``u_expander/scan_in[0..7]`` and
``req_data[23]``; the worst was ``scan_in[6]`` at 11.4 ps), and routed the database again. Figures through the
SRAMs rest on their typical-only views and are estimates.

.. image:: pictures/cpa_top_6_final.png

The full sign-off (``signoff run signoff/cpa_top.toml --record``, ``signoff/pending`` empty) ended
``SIGNOFF PASS cpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
(``reports/027-top-signoff.txt``). With runs 023 and 024, every level now reads SIGNOFF PASS.

============================== ===================== =====================
figure                         run 019               run 027
============================== ===================== =====================
verdict                        FAIL (mutants runner) PASS, 29 passed
outline                        259.74 x 159.84 um    261.90 x 159.84 um
setup at SS                    +184.9 ps             +156.2 ps
hold, worst corner (FF)        +6.7 ps               +2.6 ps
static IR drop, VDD / VSS      2.15% / 2.21%         0.62% / 0.72%
clock skew / port skew (SS)    98.8 ps / 67 ps       103.6 ps / 64.6 ps
clock pin slew at TT           not recorded          54.8 ps
top's standard cells           11,052                11,140
top's cell area                1,580 um2             1,585.9 um2
wire length (top)              69,712 um             69,796 um
power at TT (workload)         135.4 mW              135.6 mW
coverage, lines / branches     100% / 99.5%          100% / 99.5%
mutants, all / control         29/30, 18/20          29/30, 18/20
============================== ===================== =====================

Own target check on the final database: SLVT 0.5%, hold buffers 2.79% of the top's cell area, spine 11.61 um,
port-register clock spread 83.1 ps at SS (clk_core insertion 564.7 ps mean). Scan flush of all 45 chains
(19,132 flops) on the final netlists of the top and both partitions: every chain returned its pattern.

Flat timing: six sessions (``flow/flat_timing.py --modes M --corners C``), each from the sign-off exports of
the top and the partitions (``reports/027-flat-*.txt``):

====== ======= ========= ========= ============ ============= ==================================================
mode   corner  setup WNS hold WNS  reg. setup   reg. hold     worst hold path
====== ======= ========= ========= ============ ============= ==================================================
func   SS      +19.5     +1.7      +19.5        +23.6         port path
func   TT      +338.7    +2.5      +350.0       +13.7         port path
func   FF      +411.1    +0.1      +479.6       +6.9          scan_in[42] -> g_slice[0] skid_data_q[0][44]/SI
shift  SS      +1022.4   -6.4      +1022.4      +23.6         scan_en -> u_stat_xfer/snapshot_q[131]/SE (10 ends)
shift  TT      +1097.3   +0.9      +1097.3      +13.7         port path
shift  FF      +1136.5   +0.1      +1136.5      +6.9          port path
====== ======= ========= ========= ============ ============= ==================================================

"reg." is the worst path between registers, SRAMs and clock gates, without port paths. Against the top's own
sign-off, setup agrees within 0.1 ps at FF and 4.7 ps at TT; at SS the flat worst (+19.5 ps) is a path inside
a bank, which the top's own run sees only through the view (the bank's own sign-off reads +16.0 ps). Hold reads
2.5 ps worse flat at FF, 7.2 at TT and 17.0 at SS in func. The expander's scan inputs,
-7.1 ps flat in run 025, read +12.7 ps. The one miss is in shift at SS: ``scan_en`` into ten of the top's
statistics and configuration registers (-6.4 ps, TNS -48 ps), where the top's sign-off reads +9.1 ps. Flat
timing counts port budgets from the register nearest the whole hierarchy's mean clock arrival (here a bank
flop, ``u_bank_0/u_conflict/head_onehot[1]``), the top's own run from the mean over its own registers, so only
port paths differ. It is listed in the README and left as it is.

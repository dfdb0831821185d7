Top over the rebuilt partitions, with the ECO stage: every check passes but IR drop and levels
==============================================================================================

``make top-final -o build/flow/views/views.done`` at commit 06ee446 (with the uncommitted ``[[allow]]`` and
``[[crossing]]`` entries that this landing commits) built the top from synthesis to GDS over the views of the
bank's run 017 and the expander's run 018, on 6 threads. ``-o`` let the top start while the partitions' ECO was
run a second time (see run 017); the second round's LEF and Liberty views equalled the ones the top had read,
byte for byte, so the views' hash stayed the same, and the top's GDS merge was then run again on the partitions'
new GDS (``make top-final``). Figures through the SRAMs rest on their typical-only views and are estimates.

.. image:: pictures/cpa_top_6_final.png

Global route: no overflow, 11.4% of the tracks used (M2 22.3%, M3 19.8%). Detailed routing and the ECO's second
routing ended with no violation. The ECO found 5 slew misses (``u_bank_3/scan_in[3]`` at 163.8 ps the worst) and
111 hold endpoints at up to -11.8 ps on its own extraction; it added 8 slew buffers, 24 hold buffers and a
repeater on ``scan_out[42]`` and ``scan_out[43]`` (89 um from their drivers).

Sign-off (``signoff run signoff/cpa_top.toml --record``, patience 4, about 19 minutes in all): ``SIGNOFF FAIL cpa_top:
26 passed; failed: mutants; open: ir, levels`` (``reports/019-top-signoff.txt``). The mutants check did not run:
``prlimit: failed to execute .../mutants/bench0/test=stall,seed=3.sh: Text file busy``, an error in starting the
bench, not a result. An earlier full run of the same layout, stopped for its stale pending rows, had passed
mutants in 602 s; the check was run again alone (see below).

============================== ===================== =====================================================
figure                         run 014               run 019
============================== ===================== =====================================================
setup, SS (sign-off)           +91.8 ps              +184.9 ps (func), +1,019 ps (shift)
hold, worst corner (sign-off)  -5.1 ps func FF;      +6.7 ps (FF, both modes)
                               -361 ps shift
signal slew over 150 ps        163 pins, 307 ps      none
clock pin slew at TT           not recorded          54.0 ps
clock insertion at SS          clk_core 600 ps,      clk_core 512 ps mean (skew 98.8 ps over all
                               clk_ahb 194 ps        registers), clk_ahb 190 ps; port skew 67 ps
IR drop (2% at the top)        not judged            2.15% VDD, 2.21% VSS (15.5 mV), inside u_bank_0 and u_bank_1
structure, crossings           stopped               pass (2 constant outputs and 12 unread inputs listed;
                                                     every crossing under an entry)
DRC, LVS                       pass, pass            pass, pass
standard cells                 11,262 (1,602 um2)    11,052 (1,580 um2)
wire length                    not recorded          69,710 um
hold buffers, SLVT (own)       3.55%, 1.3%           2.49%, 0.6%
============================== ===================== =====================================================

``scan_en`` now has one budget, against ``clk_core``, in every mode (plan, "Timing budgets"): the 365 ps hold
miss of run 016 is gone, and the ECO's slew repair took its SE net under the limit.

IR drop: the worst points are inside the banks at x 156 um, where the top's grid feeds the banks' M6 pins. The
partitions read 0.735% (bank) and 0.37% (expander) on their own, fed over all their pins. The row stands in
``signoff/pending``; the fix is in the top's grid (pitch or more supply points near the banks' east half).

levels: the bank's own verdict is OPEN (five clock pins, run 017); the expander's is PASS (run 018).

Flat timing
-----------

``flow/flat_timing.py`` timed the whole hierarchy in each mode and corner, one session each, six side by side
(6 to 7 minutes each), with each partition from the netlist and SPEF that its own sign-off run exported. Full
summaries, written by the script: ``reports/019-flat-MODE-CORNER.txt``::

  mode   corner    setup WNS   setup TNS  hold WNS   hold TNS  reg setup  reg hold
  func   slow          11.93        0.00     24.93       0.00      11.93     24.93
  func   fast         406.16        0.00      1.88       0.00      464.6      1.88
  func   typical      332.07        0.00     13.72       0.00     336.46     13.72
  shift  slow        1019.36        0.00     24.93       0.00    1019.36     24.93
  shift  fast        1135.32        0.00      1.88       0.00    1135.32      1.88
  shift  typical     1093.57        0.00     13.72       0.00    1093.57     13.72

Against the top's own sign-off timing, which sees each partition only through its Liberty view:

=============== ============= ============= ============= =============
mode, corner    flat setup    own setup     flat hold     own hold
=============== ============= ============= ============= =============
func SS         +11.9 ps      +184.9 ps     +24.9 ps      +25.9 ps
func FF         +406.2 ps     +416.4 ps     +1.9 ps       +6.7 ps
func TT         +332.1 ps     +340.0 ps     +13.7 ps      +14.4 ps
shift SS        +1,019.4 ps   +1,019.4 ps   +24.9 ps      +25.9 ps
=============== ============= ============= ============= =============

Flat setup at SS is set inside the bank (its own run: +8.8 ps), which the top's view leaves out. Flat hold at FF
is 4.8 ps worse than the top's own, on a path through the expander's pins (1.9 ps at ``u_expander``); nothing
misses.

Scan flush
----------

``make scan-flush`` with ``BANK_SCAN_ODB`` and ``EXPANDER_SCAN_ODB`` set to the partitions' ``6_final.odb``, then
``make scan-flush-top`` with the top's final netlist (written by ``tb/scan/write_netlist.tcl``) and the two
partitions': every one of the 45 chains of the whole hierarchy (19,132 scan flops, chain 44 on ``clk_ahb``)
returned its pattern in shift mode, in Verilator and Icarus, in 150 s.

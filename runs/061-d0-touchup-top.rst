D0 bank touch-up and D0 top
===========================

This run finished the D0 bank with the touch-up stage, built the D0 top over the partitions' views and signed off
every level (``make d0-bank``, ``make d0-expander``, ``make d0-top``, six threads each). It changed the touch-up's
edits twice and the top's clock balance once on the way (commits 9252b1a and 28fdd23).

Bank
----

Run 060's bank failed sign-off on 18 transitions in the lookup, worst 144.4 ps at SS against 110. They sit on one
net, ``u_lookup/net8532``: 27 tag-compare loads of bit 47 of the sample word, spread over 31 x 25 um, driven by a
BUFx10 (``place8541``) whose pin read 52.1 ps. The trim's routing lengthened it after the trim had judged it. Its
wire makes the slew, so a larger driver doesn't mend it: the trim's script raised it to a BUFx12 and sign-off
still read 142.5 ps. Three touch-ups were run on the trim's result, each routed and signed off:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - series buffers (trim's edit)
     - copies, at the target
     - copies, at the limit
   * - edits
     - BUFx4 halfway to the far loads of net8532 and net8662 (103.7 ps)
     - copies of place8541 and place8671
     - copy of place8541 only; place8541 and place8671 raised one size
   * - sign-off
     - FAIL (electrical, slack)
     - FAIL (electrical)
     - SIGNOFF PASS
   * - worst signal transition over 110 ps
     - 18 pins, 142.5 ps (u_lookup/_15363_/B)
     - 4 pins, 121.2 ps (d0_touchup_1/A)
     - none
   * - setup, hold
     - -7.6 ps, +3.6 ps
     - +4.9 ps, +3.6 ps
     - +5.6 ps, +3.5 ps

- The trim's edit (``flow/c0/eco_edits.tcl``) puts a buffer in series ahead of the far loads. The first try sourced
  it again in the touch-up and stopped on the name of the trim's own first edit (``c0_eco_0``), so the touch-up's
  cells take names of their own. In its routed result the setup repair had taken the buffer on net8532 out again,
  and the buffer on net8662 cost the worst path a stage: from ``u_input/head_word[32]`` through ``d0_touchup_1``
  into ``u_conflict/head_word[51]``, -7.6 ps at SS (``runs/reports/061-bank-signoff-series.txt``).
- ``flow/d0/touchup_edits.tcl`` then gave the far loads a copy of their buffer driver, fed from its own input,
  with the new net held so that repair can't merge it back. Setup came back, but the copy of ``place8671`` hung
  on ``sample_word[32]``, whose INVx4 sits 41 um away and whose loads read 88.6 ps before the edit. It rose to
  121.2 ps (``runs/reports/061-bank-signoff-copy1.txt``).
- The last touch-up copies a driver only where its input reads under half the slew target (31.4 ps at place8541)
  and edits only nets over the limit itself, since the touch-up routes only what it edits and an unedited net
  keeps the extraction that sign-off reads (144.39 ps in the flow, 144.4 ps in sign-off). Net8662, at 103.7 ps,
  was left to the driver sizing. It added 3 cells, resized 2 and routed 9 nets again (39 minutes with finishing
  and views; the bank's build took about 250 minutes in all).

The bank reads SIGNOFF PASS with ``--record`` (``runs/reports/061-bank-signoff.txt``): setup +5.6 ps (from
``u_input/head_word[35]`` to ``u_conflict/ram_count_q[5]`` at SS), hold +3.5 ps (into a lookup entry's in-flight
count at FF), 18.831 mW against the goal of 20.458, IR drop 0.735%, clock skew 49.4 ps, worst clock slew 39.6 ps.
Its spare list (``flow/d0/cpa_bank.spares``, 276 spares, 0.90%), the targets (1.5% SLVT, hold buffers 4.03%),
the census and the scan flush of its 8 chains pass on the final database (``runs/reports/061-bank-checks.txt``,
``runs/reports/061-bank-scan-flush.txt``).

Expander
--------

Each change of ``flow/d0/touchup_edits.tcl`` ran the expander's touch-up again. It finds nothing to edit there,
adds the same 2 hold buffers and routes the same 4 nets; its netlist, views and final database are byte-identical
to run 060's (the GDS and SPEF differ in their dates). Sign-off passes again with run 060's figures
(``runs/reports/061-expander-signoff.txt``).

Top
---

The top was first tried over run 060's views in a folder of its own, to see the following clock at work before
the bank was done. After the tree, 160 of its 312 ``clk_ahb`` registers kept 197 ps at SS while the rest reached
616 ps, against the target of 646 ps: the tree builder hangs two cells on the ``clk_ahb`` port, a delay chain and
the root buffer of the statistics registers' branch, and the balance gains delay at a root only below a single
cell. The ECO stage then stopped on a name: its balance numbers its buffers from ``delaybuf_eco_0`` again, and
the tree stage's had already taken them. Commit 9252b1a puts one BUFx12 at the ``clk_ahb`` pin ahead of both and
renames the tree stage's buffers (``flow/c0/cts_top.tcl``). With it the tree stage placed every ``clk_ahb``
register at 618 to 650 ps, and the ECO stage's balance at 569 to 604 ps against ``clk_core``'s mean of 591 ps.

The top's build over the final partition views took 88 minutes (floorplan to GDS, six threads, beside the
expander's touch-up and the bank's sign-off): CTS repair inserted 980 hold buffers, the ECO stage 116 hold buffers,
35 delay buffers at partition inputs and 104 after input ports (93 of them on ``req_data`` bits), the trim buffered
the ``clk_core`` port (101.2 ps at its loads) and raised 4 drivers, and the touch-up found no net to edit. In sign-
off the ``clk_ahb`` registers arrive at a mean of 587.1 ps at SS against 580.6 ps for ``clk_core`` (port skew 11.7
ps among the AHB-Lite port's 91 registers).

The first sign-off was stopped once its crossings check had failed, with every check that had ended by then passed
(``runs/reports/061-top-signoff-crossings.txt``): ``rst_ahb_n`` reaches the flop behind ``ahb_hreadyout``, which
mend J sets straight from the port, and the reset scheme asks a raw reset to reach only synchronizer chains. The
flop's set is released with its D at the set value, so the release changes nothing; ``signoff/cpa_top_d0.toml`` now
lists it as a crossing of scheme other with that reason (commit b21d627), and the check passes. The second failed
``levels`` alone (``runs/reports/061-top-signoff-levels.txt``): the views folder held the expander's GDS as copied
before its last touch-up run, equal in content to the one that its sign-off judged but for the dates in the GDS
records. ``make d0-top`` then copied the views again and ran the top's finishing stage alone (its other stages'
inputs were unchanged), and the third sign-off passed.

The third sign-off reads SIGNOFF PASS with ``--record`` (``runs/reports/061-top-signoff.txt``): setup +100.4 ps
at SS (``req_valid`` into the ingress head's clock gate enable), hold +4.7 ps at FF in both modes (a scan path in
``u_ahb_regs``, from ``hrdata_q[10]`` to ``surface_base[10]``), 124.35 mW against the goal of 132.006 with each
partition counted by its own run, IR drop 0.648%, clock skew 83.0 ps, port skew 59.6 ps, worst clock slew 53.2
ps at TT and worst signal transition 97.9 ps (``l2_data[7]`` at SS). Its spare list (``flow/d0/cpa_top.spares``,
84 spares, 0.83%), the spare check, the census, the channel and port-clock targets and the SLVT share (0.5%)
pass (``runs/reports/061-top-checks.txt``). The scan flush of the top's netlist with both partitions' returns its
pattern on all 45 chains, 19,426 scan flops (``runs/reports/061-top-scan-flush.txt``).

Flat timing of the D0 hierarchy (``python3 flow/flat_timing.py --revision D0 --require-met``, one session a mode
and corner from the sign-off runs' exports, ``runs/reports/061-flat.txt``) fails:

- hold -0.8 ps at FF in ``func`` and in ``shift``, from ``u_bank_2/u_output/l2_data[7]`` into
  ``g_slice[2].u_egress/g_fine.g_slot[0].word_q[7]``; the next such paths from the banks hold by 0.3 and 1.0 ps.
  The top's sign-off reads the bank through its Liberty view, and it meets these paths there;
- a signal transition of 117.4 ps at SS (112.5 at TT, 110.7 at FF) at ``place2728/A``, the top's first buffer on
  ``u_bank_3``'s ``scan_out[7]``, driven by a BUFx16f in the bank; the limit is 110 ps.

Setup is met in every session (``func`` +5.6 ps at SS, inside a bank), hold is met at SS (+10.2 ps) and TT, and
every path between ``clk_ahb`` and ``clk_core`` registers meets hold in ``shift`` at every corner. Both misses call
for a top ECO on the routed top: a delay buffer ahead of that egress register's input and a buffer nearer the
bank's pin, then the top's sign-off and flat timing again. The session ended its runs here, so they stay open.

.. image:: pictures/cpa_top_d0_6_final.png
   :width: 70%

.. image:: pictures/cpa_bank_d0_6_final.png
   :width: 70%

Hold buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

The target check (``runs/reports/061-top-checks.txt``) misses the hold-buffer share: 1,314 hold and ECO delay
buffers, 1,003 of them on HB delay cells, cover 125.0 of 1,523.1 um2, 8.21% against the limit of 8% (C0's top
7.23%). Tracing each buffer named by hold repair (1,146) to the first cell that it feeds gives: the egress
slices' scan inputs 431, the ``req_data`` inputs 269, ``u_stat_xfer`` 122, ``u_ingress`` 99, the egress slices'
data inputs 55, ``ahb_hwdata`` and ``ahb_haddr`` 40, ``u_ahb_regs`` and ``u_config_xfer`` 34, the rest 96. The
paths that moved are those from ``clk_core`` registers into the ``clk_ahb`` registers of ``u_stat_xfer``,
``u_ahb_regs`` and ``u_config_xfer``, whose capture clock now arrives some 400 ps later than in C0; C0's buffers
were not counted by unit, so the share of the change is an estimate of about 150 buffers. This is the first
attempt at the target with the following clock, and it stays open.

Not run
-------

The top ECO that flat timing asks for, the release runs (release 1.3 was not run), the hand-off of D0 (``make handoff REVISION=D0``) and a clean
``make signoff``.

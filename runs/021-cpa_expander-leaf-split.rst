Expander with wide clock leaves split: two signal pins over the slew limit
==========================================================================

``make expander-views`` at commit 817c7e9 (stages from the clock tree on ran again for the new
``cts_post.tcl``; one sink of ``clknet_leaf_62_clk_core_regs`` was split off). The full sign-off
(``signoff run signoff/cpa_expander.toml --record``) ended ``SIGNOFF FAIL cpa_expander: 26 passed; failed:
electrical`` (``reports/021-expander-signoff.txt``): ``g_lane[0].u_lane/u_egress/_0683_/Y`` (AO21x1) and its
load ``_0685_/A2`` at 157.5 and 158.0 ps at SS against 150, in func and shift. Setup +78.6 ps, hold +3.7 ps.
Figures through the SRAMs rest on their typical-only views and are estimates.

On the ECO's own extraction this pin read 134.3 ps before the ECO and 158.0 ps after it: the ECO routes the
edited database afresh, and this 15 um wire came out longer. repair_design had left it, since it judges an
unchanged net by its placement estimate. The ECO now raises such drivers by their extracted slew (see run 020);
a trial of that pass on this database raised eight drivers (this AO21x1 to AO21x2 among them) in 5 s. Run 023
rebuilds the expander's ECO with it.

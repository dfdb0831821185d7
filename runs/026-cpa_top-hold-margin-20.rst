Top ECO with a 20 ps hold margin everywhere: hold-buffer share 8.34%, over 8%
=============================================================================

The top's ECO stage rerun at commit e469d1e with ``ECO_HOLD_MARGIN=20`` (from ``flow/cpa_top/eco.mk``), on the
routed database of run 025. repair_timing found 1,364 endpoints under 20 ps at FF and inserted 1,357 hold
buffers (run 025: 41 at 8 ps), almost all on the top's own scan inputs (``SI``) of the egress and statistics
registers; the worst hold after it was +17.3 ps on the ECO's own extraction. The own target check on the final
database then read::

  TARGET FAIL hold_buffer_share 8.34% <8% 1922 hold buffers (1922 named hold<N>, 0 on HB delay cells) cover 140.2 of 1681.1 um2 of standard cells

No sign-off was run on it. A count on the pre-ECO database (scratch OpenSTA session at FF, the flow's SDC with the
tree built) found only five partition input pins under 20 ps, all expander scan inputs (11.4 ps on
``u_expander/scan_in[6]``, the pin of the flat miss, 18.5 ps better than flat timing's -7.1 ps). Decision: keep
the top's general hold margin at 8 ps and add delay buffers in front of each partition input pin whose hold
slack is under 30 ps (``ECO_PARTITION_HOLD_MARGIN``, run 027). A trial of that step in the same scratch session
placed 13 BUFx2 in front of 11 pins. Its first draft also buffered ``u_bank_0/clk_core``, a clock pin, which
made the bank's scan inputs worse; clock pins and clock nets are now skipped.

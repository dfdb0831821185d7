Bank with early gate enables and without the lookup fence
=========================================================

``make bank-views`` rebuilt the bank at commit 8255bad with the configuration of 7a57c89: the input FIFO head and
conflict queue head gates on early terms, the lookup table unfenced, the drain and FP32 accumulate fenced as in
run 010. Detailed routing took 58 minutes on 6 threads. Figures through the SRAMs rest on their typical-only
views and are estimates. Its views were not used by the top (runs 014 and 016 use run 010's).

.. image:: pictures/cpa_bank_6_final.png

============================== ===================== ===================== =====================
sign-off check or figure       run 006               run 010               run 015
============================== ===================== ===================== =====================
checks passed                  23                    23                    24
setup at SS                    -12.1 ps, 1 endpoint  -29.7 ps, 3 endpoints -1.2 ps, 1 endpoint
hold, worst corner             +6.4 ps               +7.2 ps               +4.5 ps
signal slew over 150 ps        57 pins, 287 ps       38 pins, 185.5 ps     11 pins, 153.1 ps
clock pin slew at TT (60 ps)   4 pins, 72 ps         9 pins, 88 ps         5 pins, 71 ps
IR drop (1% in a partition)    3.19%                 0.735%                pass
power at TT (workload)         21.9 mW               20.9 mW               21.0 mW
wire length                    161,370 um            183,880 um            175,230 um
============================== ===================== ===================== =====================

The three gate enables are gone from the failing paths. The one endpoint left misses by 1.2 ps, from the input
FIFO's head into a waiter register of the lookup table (``u_input/head_word[39]`` to
``u_lookup/waiters_q[1][69]/D``). The remaining slews are a few lookup repair buffers 3 ps over the limit and five
flop clock pins, worst ``u_input/read_ptr_q[1]`` at 71 ps at TT. All three stand in ``signoff/pending``; they are
small enough for an ECO round on the routed database, which the flow does not have yet.

Loop spread on the final database (``loops.txt`` after placement)::

  loop lookup    12685 cells 1730.0 um2, 90% in x  47.2 to 169.7, y  7.2 to 34.7 (122.5 x 27.5 um), 46.2% filled
  loop drain      1306 cells  179.2 um2, 90% in x 127.5 to 143.9, y 19.3 to 35.5 ( 16.5 x 16.2 um), 60.5% filled
  loop fp32_add   2418 cells  242.0 um2, 90% in x 128.0 to 147.4, y  1.8 to 17.4 ( 19.4 x 15.7 um), 71.5% filled

The unfenced table now reaches past the drain and accumulate fences along the north edge (x 145 to 181 um), since
those fences sit where a table packed at 60% would end. Its loop still meets timing; where the two small fences
go is to be derived again from the unfenced table's extent.

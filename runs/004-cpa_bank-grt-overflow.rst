Bank clock tree and global route with the conflict RAM at x 52 um
=================================================================

This run took the bank from the placement of commit f9eebe4 (conflict RAM at x 52.0 um, pins west) through
``make bank-grt`` on 6 threads. It was stopped in global routing, which did not converge.

Clock tree
----------

Timing repair after the tree ended at -57.4 ps at SS. Every failing endpoint was a bit of ``u_combine/c2_sum_q``,
on the path from the operand RAM's read data, as at placement, but the tree had added 107 ps against it. The
cts_pre step had held the SRAM clock pins off the tree and hung each on the leaf net of its nearest register,
which put the operand RAM's clock at 394.8 ps while the C2 register took its clock from the pipeline gate's
branch at 287.6 ps.

::

  395.8  clock network delay (propagated)        u_operand_ram/u_ram/rclk
  239.8  634.6 ^ u_operand_ram/u_ram/rdata_out[23] (fakeregfile_32x46)
  287.6 1537.6   clock network delay (propagated)    capture at u_combine/c2_sum_q[35]
  -57.4   slack (VIOLATED)

Fix: cts_post.tcl now moves each SRAM clock pin up its own branch of the register tree, never past a clock gate,
to the net whose arrival comes nearest to the one that balances the worst read and write slack of that SRAM.
Tried on this tree before repair, the operand RAM moved to a net at 171 ps (read slack -57 ps, write slack
+370 ps) and the worst setup slack of the bank became +11.8 ps, with hold at -27 ps left for repair. The
conflict RAM, whose write side is the tighter one, stays on its leaf.

Global route
------------

Global routing ran its 30 extra iterations three times, dropping non-default rules of clock nets each time, and
was stopped after about 15 minutes. The congestion report of the 25th iteration held 534 gcells over capacity
(511 horizontal), with 1,696 tracks of overflow, and all of them in the columns from x 51.9 to 60.4 um, which is
the conflict RAM's footprint, over its whole height:

::

  x bins  50: 523, 60: 11
  capacity:7 usage:8 ... usage:14   (horizontal, over the RAM, M6 only)

The RAM is 28 um tall in a 36.72 um bank, so east-west wires have only the 8.7 um band above it and M6 over it.
The lookup, half the bank's cells, was placed on both sides of the RAM, and its own nets crossed it.

Fix: the conflict RAM moves to x 10.8 um, mirrored so that its pins face east. The channel west of it holds the
input FIFO at the sample pins, and the conflict queue and the lookup lie east of it, unsplit.

============================== ================ ===================
figure                         this run         next run
============================== ================ ===================
setup WNS after the tree, SS   -57.4 ps         see run 005
global route                   did not converge see run 005
============================== ================ ===================

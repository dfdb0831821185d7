Top rebuilt with named clock roots (run of the previous session, not finished)
===============================================================================

The top at commit d55adb9 plus 38f98e0 (clock root buffers named apart, test_mode false into the outputs again in
the flow view), over the same partition views as run 014 (bank run 010, expander run 011). It routed with no
violation. Its full ``signoff run`` was still in the DRC deck when that session ended, so no verdict, report or
picture was kept; the machine was then replaced and its build folder with it. What the run's log had shown by
then, as written into ``signoff/pending`` at the time:

- passed: parasitics, equiv, rtl, gatesim, power, ir, lvs, mutants, clocks, constrained, exceptions, sdc (the
  seven checks that had stopped on the name clash in run 014 ran);
- slack: hold in shift -365 ps at SS on 1,317 endpoints, all from ``scan_en``; hold in func at FF -3.9 ps on 5
  endpoints in the statistics crossing;
- electrical: 38 pins up to 194 ps of slew at SS, on ``scan_en``'s SE pins in the statistics crossing;
- structure: ``ahb_hreadyout`` and ``ahb_hresp`` constant and 12 AHB inputs unread, with no ``[[allow]]`` entry;
- crossings: 221 crossings without a ``[[crossing]]`` entry;
- levels: the partitions' own verdicts were not PASS.

Run 019 answers each of these.

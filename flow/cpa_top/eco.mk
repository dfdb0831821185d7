# ECO SETTINGS OF THE TOP
# The top's hold repair sees each partition through its Liberty view. Flat timing of run 025 read the hold of
# scan_in[38] into the expander's first scan flop at FF -7.1 ps, where the top's flow read +11.4 ps through the
# view (18.5 ps apart), and a block's own paths read 4 to 6 ps worse flat than alone. A hold margin of 20 ps on
# every endpoint (run 026) added 1,357 hold buffers and took the hold-buffer share to 8.34% (under 8%), so the
# wider margin is kept to the partitions' input pins: 30 ps there, against 8 ps on the top's own registers.
ECO_ARGS_cpa_top := ECO_PARTITION_HOLD_MARGIN=30

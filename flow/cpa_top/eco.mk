# ECO SETTINGS OF THE TOP
# The top's hold repair sees each partition through its Liberty view. Flat timing of run 025 read the hold of
# scan_in[38] into the expander's first scan flop at FF 9.9 ps worse than the top's own sign-off did through the
# views (-7.1 ps flat against +2.8 ps), and a block's own paths read 4 to 6 ps worse flat than alone. The top's
# ECO therefore repairs hold to 20 ps, against 8 ps in the partitions; its setup slack (+155.6 ps at SS in
# run 025) has room for it.
ECO_ARGS_cpa_top := ECO_HOLD_MARGIN=20

# ECO SETTINGS OF THE TOP
# The top's hold repair sees each partition through its Liberty view. Flat timing of run 025 read the hold of
# scan_in[38] into the expander's first scan flop at FF -7.1 ps, where the top's flow read +11.4 ps through the
# view (18.5 ps apart), and a block's own paths read 4 to 6 ps worse flat than alone. A hold margin of 20 ps on
# every endpoint (run 026) added 1,357 hold buffers and took the hold-buffer share to 8.34%, over the 8% limit,
# so the wider margin is kept to the partitions' input pins: 30 ps there, against 8 ps on the top's own registers.
ECO_ARGS_cpa_top := ECO_PARTITION_HOLD_MARGIN=30

# The top's delay chains are balanced to the mean clock arrival over the whole hierarchy, which needs each
# partition's register count and mean latency from the views.
ECO_ARGS_cpa_top += ECO_CLOCK_VIEWS=$(CURDIR)/$(FLOW_BUILD)/views

# Data inputs whose paths hold by less than 20 ps get a delay buffer after the pin. Routing after the ECO took up
# to 5 ps from the repaired hold (run 028), and B0 adds 5 ps of hold uncertainty on top of the figures that the
# whole hierarchy's flat timing reads.
ECO_ARGS_cpa_top += ECO_PORT_HOLD_MARGIN=20

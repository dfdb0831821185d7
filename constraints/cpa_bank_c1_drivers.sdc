# Written by flow/c1/port_budgets.py from the C0 top's final netlist and SS parasitics from its sign-off run and the C0 partitions' SS views.
# Read after the B0 constraints, whose BUFx2 on every input it replaces where the top's driver is weaker.


# D0 STEPPING
# The current RTL built from synthesis by C0's rules into build/d0/flow (flow/c0/settings.mk gives what D0
# changes). No other stepping's results are written here.
D0_FLOW := build/d0/flow
d0_make = $(MAKE) --no-print-directory FLOW_BUILD=$(D0_FLOW) STEPPING=D0

.PHONY: d0-bank d0-expander d0-top d0-all
d0-bank:
	$(d0_make) bank-views

d0-expander:
	$(d0_make) expander-views

d0-top:
	$(d0_make) top-final

d0-all:
	$(d0_make) bank-views expander-views
	$(d0_make) top-final

# Any stage of the flow rules for D0, for example `make d0-stage-bank-place`.
d0-stage-%:
	$(d0_make) $*

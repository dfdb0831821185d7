# C0 STEPPING
# B0 with its power recovered, built from synthesis by the same rules as A0 into build/c0/flow
# (flow/c0/settings.mk gives what differs). A0 and B0 results are never written here.
C0_FLOW := build/c0/flow
c0_make = $(MAKE) --no-print-directory FLOW_BUILD=$(C0_FLOW) STEPPING=C0

.PHONY: c0-bank c0-expander c0-top c0-all
c0-bank:
	$(c0_make) bank-views

c0-expander:
	$(c0_make) expander-views

c0-top:
	$(c0_make) top-final

c0-all:
	$(c0_make) bank-views expander-views
	$(c0_make) top-final

# Any stage of the flow rules for C0, for example `make c0-stage-bank-place`.
c0-stage-%:
	$(c0_make) $*

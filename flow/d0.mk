# D0 STEPPING
# The current RTL built from synthesis by C0's rules into build/d0/flow (flow/c0/settings.mk gives what D0
# changes). No other stepping's results are written here.
D0_FLOW := build/d0/flow
d0_make = $(MAKE) --no-print-directory FLOW_BUILD=$(D0_FLOW) STEPPING=D0
# Threads: the bank and the top run alone at twelve, the expander at the six of its run 060 database.
d0_make += LEVEL_CORES_cpa_bank=12 LEVEL_CORES_cpa_top=12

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

# TOUCH-UP
# The trim's script once more, on the trim's routed result (5_6_trim.odb, which only the trim writes) with
# parasitics extracted from it: the edits of D0_TOUCHUP_EDIT_TCL (flow/d0/settings.mk), then slew, setup and hold
# mended among the kept wires, and the touched nets routed again. Its 5_route.odb goes to finishing.
D0_TOUCHUP_INPUTS := $(C0_TRIM_INPUTS) flow/d0/settings.mk flow/d0/extract.tcl $(D0_TOUCHUP_EDIT_TCL)

# The top's edit script runs the partitions' edits and then its own.
D0_TOP_TOUCHUP_EDIT_TCL := flow/d0/touchup_edits_top.tcl
d0_touchup_edit = $(if $(filter cpa_top,$(1)),$(D0_TOP_TOUCHUP_EDIT_TCL),$(D0_TOUCHUP_EDIT_TCL))

define d0_touchup_rules
$(FLOW_BUILD)/$(1)/touchup.hash: $(FLOW_BUILD)/$(1)/trim.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/trim.hash $(D0_TOUCHUP_INPUTS) $(if $(filter cpa_top,$(1)),$(D0_TOP_TOUCHUP_EDIT_TCL)))

$(FLOW_BUILD)/$(1)/touchup.done: $(FLOW_BUILD)/$(1)/touchup.hash $(FLOW_BUILD)/$(1)/trim.done
	rm -f $(call results,$(1))/5_b0_edited.odb $(call results,$(1))/5_route.odb $(call results,$(1))/b0_reroute.txt
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/d0/extract.tcl \
	  RUN_LOG_NAME_STEM=5_7_touchup_extract EXTRACT_SOURCE=5_6_trim
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/b0/eco.tcl RUN_LOG_NAME_STEM=5_8_touchup \
	  B0_START=5_6_trim ECO_EDIT_TCL=$(if $(call d0_touchup_edit,$(1)),$(CURDIR)/$(call d0_touchup_edit,$(1))) $(C0_TRIM_ARGS)
	$(call eco_route_attempts,$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)',$(CURDIR)/flow/b0/route.tcl,5_9_touchup_route,$(call c0_reroute,$(1)))
	test -f $(call results,$(1))/5_route.odb
	touch $$@

.PHONY: $(2)-touchup
$(2)-touchup: $(FLOW_BUILD)/$(1)/touchup.done
endef

$(eval $(call d0_touchup_rules,cpa_bank,bank))
$(eval $(call d0_touchup_rules,cpa_expander,expander))
$(eval $(call d0_touchup_rules,cpa_top,top))

# Any stage of the flow rules for D0, for example `make d0-stage-bank-place`.
d0-stage-%:
	$(d0_make) $*

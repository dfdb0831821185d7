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

# TRIM
# The B0 ECO's script on the routed C0 database, after the ECO stage, whose routing from scratch can lengthen
# wires again: slew, setup and hold mended among the kept wires, with the long-wire and clock-port buffers of
# flow/c0/eco_edits.tcl, and the touched nets routed again. Its 5_route.odb goes to finishing, and its copy
# 5_6_trim.odb is what D0's touch-up starts from, however often that is run again.
C0_TRIM_INPUTS := flow/b0/eco.tcl flow/b0/route.tcl flow/common/eco_procs.tcl flow/b0/settings.mk flow/c0/eco_edits.tcl
C0_TRIM_ARGS = B0_SLEW_LIMIT_PS=$(B0_SLEW_LIMIT_PS) B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
  B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) B0_CHANGE_PERCENT=$(B0_CHANGE_PERCENT)

c0_reroute = $(CURDIR)/$(call results,$(1))/b0_reroute.txt
# The top's edits add delay buffers in front of partition pins that its ports reach (flow/c0/eco_edits_top.tcl),
# D0's bank mends its clock tree's slew after C0's edits (flow/d0/trim_edits_bank.tcl), and D0's expander judges
# its clock leaves at 60 ps (flow/d0/trim_edits_expander.tcl).
c0_edit_tcl = $(if $(filter cpa_top,$(1)),flow/c0/eco_edits_top.tcl,$(if $(filter D0,$(STEPPING)),$(strip \
  $(if $(filter cpa_bank,$(1)),flow/d0/trim_edits_bank.tcl,flow/d0/trim_edits_expander.tcl)),flow/c0/eco_edits.tcl))

define c0_trim_rules
$(FLOW_BUILD)/$(1)/trim.hash: $(FLOW_BUILD)/$(1)/eco.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/eco.hash $(C0_TRIM_INPUTS) $(filter-out $(C0_TRIM_INPUTS),$(call c0_edit_tcl,$(1))))

$(FLOW_BUILD)/$(1)/trim.done: $(FLOW_BUILD)/$(1)/trim.hash $(FLOW_BUILD)/$(1)/eco.done
	rm -f $(call results,$(1))/5_b0_edited.odb $(call results,$(1))/5_route.odb $(call results,$(1))/b0_reroute.txt
	cp $(call results,$(1))/5_4_eco_after.spef $(call results,$(1))/b0_before.spef
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/b0/eco.tcl RUN_LOG_NAME_STEM=5_5_trim \
	  B0_START=5_4_eco ECO_EDIT_TCL=$(CURDIR)/$(call c0_edit_tcl,$(1)) $(C0_TRIM_ARGS)
	$(call eco_route_attempts,$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)',$(CURDIR)/flow/b0/route.tcl,5_6_trim_route,$(call c0_reroute,$(1)))
	cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_6_trim.odb
	touch $$@

.PHONY: $(2)-trim
$(2)-trim: $(FLOW_BUILD)/$(1)/trim.done
endef

$(eval $(call c0_trim_rules,cpa_bank,bank))
$(eval $(call c0_trim_rules,cpa_expander,expander))
$(eval $(call c0_trim_rules,cpa_top,top))

# Any stage of the flow rules for C0, for example `make c0-stage-bank-place`.
c0-stage-%:
	$(c0_make) $*

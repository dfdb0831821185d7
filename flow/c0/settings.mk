# C0 STEPPING
# C0 is built from synthesis by the A0 rules: with B0's constraints at every stage, B0's signal pins (flow/c0/pins.tcl
# with the lists that flow/c0/pin_list.tcl wrote from B0's final databases), the RTL's fine clock gates,
# spare cells placed after global placement (flow/c0/spares.tcl, ahead of the first repair), the gated branches
# of the clock tree balanced (flow/c0/clock_balance.tcl; at the top flow/c0/cts_top.tcl, which also balances the
# top's registers to the hierarchy's mean and repairs hold with delay cells), B0's transition limit in the ECO
# stage, and a last ECO among the routed wires before finishing (trim, flow/c0.mk).
#
# D0 STEPPING
# D0 is built by C0's rules from the current RTL, under the D0 constraints: B0's, with the partitions' port
# budgets from the top's context that C1 introduced. The top's clk_ahb registers are balanced to clk_core's
# mean (BALANCE_FOLLOW, flow/common/clock_balance.tcl), so that the paths between the two clocks hold in shift.
C0_DEFINE := CPA_FINE_CLOCK_GATES
C0_SLEW_LIMIT_PS := 110

from_synthesis = $(filter C0 D0,$(STEPPING))
c0_sdc = $(CURDIR)/constraints/$(1)_$(if $(filter D0,$(STEPPING)),d0,c0).sdc
stepping_args = $(if $(from_synthesis),SDC_FILE=$(call c0_sdc,$(1)) FLOW_SDC=$(call c0_sdc,$(1)) \
  VERILOG_DEFINES=-D$(C0_DEFINE) PARTITION_VIEWS=$(CURDIR)/$(FLOW_BUILD)/views ECO_SLEW_LIMIT_PS=$(C0_SLEW_LIMIT_PS) \
  PRE_RESIZE_TCL=$(CURDIR)/flow/c0/spares.tcl CLOCK_BALANCE_TCL=$(CURDIR)/$(call c0_cts_hook,$(1)) \
  PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/c0/pins.tcl C0_PIN_LIST=$(CURDIR)/flow/c0/$(1).pins) \
  $(if $(and $(filter D0,$(STEPPING)),$(filter cpa_top,$(1))),BALANCE_FOLLOW=clk_ahb:clk_core) \
  $(if $(and $(filter D0,$(STEPPING)),$(d0_gone_$(1))),C0_PIN_GONE='$(d0_gone_$(1))')
# The expander's statistics outputs are gone, since the top counts requests at its own port. The pin list and
# the C1 port budgets still name them.
d0_gone_cpa_expander := stat_request stat_rate_write
stepping_synth_inputs = $(if $(filter C0,$(STEPPING)),constraints/$(1)_c0.sdc constraints/$(1)_b0.sdc flow/c0/settings.mk)\
  $(if $(filter D0,$(STEPPING)),constraints/$(1)_d0.sdc constraints/$(1)_b0.sdc flow/c0/settings.mk \
  $(if $(filter cpa_top,$(1)),,$(addprefix constraints/$(1)_c1,.sdc _loads.sdc _drivers.sdc)))
stepping_place_inputs = $(if $(from_synthesis),flow/c0/spares.tcl flow/c0/pins.tcl flow/c0/$(1).pins)
c0_cts_hook = flow/c0/$(if $(filter cpa_top,$(1)),cts_top.tcl,clock_balance.tcl)
stepping_cts_inputs = $(if $(from_synthesis),flow/c0/clock_balance.tcl $(if $(filter cpa_top,$(1)),\
  flow/c0/cts_top.tcl flow/common/clock_balance.tcl))
stepping_last_eco = $(if $(from_synthesis),trim,eco)

# C0 STEPPING
# C0 is built from synthesis by the A0 rules: with B0's constraints at every stage, B0's signal pins (flow/c0/pins.tcl
# with the lists that flow/c0/pin_list.tcl wrote from B0's final databases), the RTL's fine clock gates,
# spare cells placed after global placement (flow/c0/spares.tcl, ahead of the first repair), the gated branches
# of the clock tree balanced (flow/c0/clock_balance.tcl; at the top flow/c0/cts_top.tcl, which also balances the
# top's registers to the hierarchy's mean and repairs hold with delay cells), B0's transition limit in the ECO
# stage, and a last ECO among the routed wires before finishing (trim, flow/c0.mk).
C0_DEFINE := CPA_FINE_CLOCK_GATES
C0_SLEW_LIMIT_PS := 110

c0_sdc = $(CURDIR)/constraints/$(1)_c0.sdc
stepping_args = $(if $(filter C0,$(STEPPING)),SDC_FILE=$(call c0_sdc,$(1)) FLOW_SDC=$(call c0_sdc,$(1)) \
  VERILOG_DEFINES=-D$(C0_DEFINE) PARTITION_VIEWS=$(CURDIR)/$(FLOW_BUILD)/views ECO_SLEW_LIMIT_PS=$(C0_SLEW_LIMIT_PS) \
  PRE_RESIZE_TCL=$(CURDIR)/flow/c0/spares.tcl CLOCK_BALANCE_TCL=$(CURDIR)/$(call c0_cts_hook,$(1)) \
  PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/c0/pins.tcl C0_PIN_LIST=$(CURDIR)/flow/c0/$(1).pins)
stepping_synth_inputs = $(if $(filter C0,$(STEPPING)),constraints/$(1)_c0.sdc constraints/$(1)_b0.sdc flow/c0/settings.mk)
stepping_place_inputs = $(if $(filter C0,$(STEPPING)),flow/c0/spares.tcl flow/c0/pins.tcl flow/c0/$(1).pins)
c0_cts_hook = flow/c0/$(if $(filter cpa_top,$(1)),cts_top.tcl,clock_balance.tcl)
stepping_cts_inputs = $(if $(filter C0,$(STEPPING)),flow/c0/clock_balance.tcl $(if $(filter cpa_top,$(1)),\
  flow/c0/cts_top.tcl flow/common/clock_balance.tcl))
stepping_last_eco = $(if $(filter C0,$(STEPPING)),trim,eco)

# HAND-OFF VIEWS
# build/handoff/REV/LEVEL receives the chip team's files of each level: A0 from the flow's final databases (the top
# over build/flow/views), B0 from build/b0/LEVEL and C1 from build/c1/LEVEL, which hold the same file names, and C0
# and D0 from the final databases under build/c0/flow and build/d0/flow. Every top is written over its own
# revision's hand-off views of the partitions. `make handoff` writes A0, and B0, C0, C1 and D0 as well once each
# one's three databases exist. REVISION=A0, B0, C0, C1 or D0 writes that revision alone. Each level has its GDS, LEF abstract, Liberty views with their
# supplies, netlist for timing, power-aware netlist, SPEF and SDC files, read back together before the revision's
# checksums are written; `make handoff-compare` compares the read-backs with the sign-off runs.
ifndef HANDOFF_MK
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

FLOW_BUILD ?= build/flow
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_LEVELS := cpa_bank cpa_expander cpa_top
HANDOFF_PARTITIONS := cpa_bank cpa_expander
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_C0_FLOW := build/c0/flow
HANDOFF_B0_DATABASES := $(foreach level,$(HANDOFF_LEVELS),build/b0/$(level)/6_final.odb)
HANDOFF_C0_DATABASES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_C0_FLOW)/$(level)/results/asap7/$(level)/base/6_final.odb)
HANDOFF_C1_DATABASES := $(foreach level,$(HANDOFF_LEVELS),build/c1/$(level)/6_final.odb)
HANDOFF_D0_FLOW := build/d0/flow
HANDOFF_D0_DATABASES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_D0_FLOW)/$(level)/results/asap7/$(level)/base/6_final.odb)

# The machine is shared with long runs: every session gets two threads, and `handoff` runs its own make with -j2.
HANDOFF_THREADS := 2
handoff_comma := ,

REVISION ?= A0
handoff_b0_missing = $(filter-out $(wildcard $(HANDOFF_B0_DATABASES)),$(HANDOFF_B0_DATABASES))
handoff_c0_missing = $(filter-out $(wildcard $(HANDOFF_C0_DATABASES)),$(HANDOFF_C0_DATABASES))
handoff_c1_missing = $(filter-out $(wildcard $(HANDOFF_C1_DATABASES)),$(HANDOFF_C1_DATABASES))
handoff_d0_missing = $(filter-out $(wildcard $(HANDOFF_D0_DATABASES)),$(HANDOFF_D0_DATABASES))
handoff_found_revisions = A0 $(if $(handoff_b0_missing),,B0) $(if $(handoff_c0_missing),,C0) $(if $(handoff_c1_missing),,C1) \
  $(if $(handoff_d0_missing),,D0)
handoff_revisions = $(if $(filter file,$(origin REVISION)),$(handoff_found_revisions),$(REVISION))

# SOURCES BY REVISION
handoff_source_A0 = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
handoff_source_B0 = build/b0/$(1)
handoff_source_C0 = $(HANDOFF_C0_FLOW)/$(1)/results/asap7/$(1)/base
handoff_source_C1 = build/c1/$(1)
handoff_source_D0 = $(HANDOFF_D0_FLOW)/$(1)/results/asap7/$(1)/base
handoff_source = $(call handoff_source_$(1),$(2))
handoff_sources = $(addprefix $(call handoff_source,$(1),$(2))/6_final.,odb gds v spef)

# C0 keeps B0's constraints: its sign-off configurations name B0's mode files, and its flow's LEVEL_c0.sdc only
# sources LEVEL_b0.sdc. Its views and SDC files are therefore written from B0's files, as B0's are.
# C1's partitions are written from LEVEL_c1.sdc, B0's constraints under the port budgets from the top's context,
# and its top from B0's files, as C1's flow and sign-off configurations read them.
handoff_suffix_C1 = $(if $(filter cpa_top,$(1)),_b0,_c1)
# D0 reads as its sign-off configurations do: C1's files for the bank, its own for the expander, whose statistics
# outputs are gone, and B0's for the top.
handoff_suffix_D0 = $(if $(filter cpa_top,$(1)),_b0,$(if $(filter cpa_expander,$(1)),_d0,_c1))
handoff_suffix = $(if $(filter B0 C0,$(1)),_b0,$(if $(filter C1 D0,$(1)),$(call handoff_suffix_$(1),$(2))))
handoff_view_sdc = constraints/$(2)$(call handoff_suffix,$(1),$(2)).sdc
handoff_mode_sdc = constraints/$(2)$(call handoff_suffix,$(1),$(2))_$(3).sdc

handoff_dir = $(HANDOFF)/$(1)/$(2)
handoff_work = $(HANDOFF_WORK)/$(1)/$(2)
handoff_views = $(HANDOFF_WORK)/$(1)/views
handoff_corner_names = $(foreach pair,$(HANDOFF_CORNERS),$(word $(1),$(subst :, ,$(pair))))
handoff_outputs = $(addprefix $(call handoff_dir,$(1),$(2))/$(2),.gds .v _pg.v .lef \
  $(foreach corner,$(call handoff_corner_names,1),_$(corner).lib) $(foreach corner,$(call handoff_corner_names,2),_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))
handoff_checks = $(foreach corner,$(call handoff_corner_names,2),$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_work,$(1),$(2))/check_$(mode)_$(corner).done))
handoff_link_views = mkdir -p $(call handoff_views,$(1)) && \
  ln -sfn $(addprefix $(CURDIR)/,$(call handoff_partition_files,$(1))) $(call handoff_views,$(1))/
handoff_partition_files = $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(1)/$(partition)/$(partition).lef \
  $(foreach corner,slow typical fast,$(HANDOFF)/$(1)/$(partition)/$(partition)_$(corner).lib))
# The top's power-aware netlist carries the partitions' modules after its own, as their own files hold them.
handoff_included = $(if $(filter cpa_top,$(2)),$(foreach partition,$(HANDOFF_PARTITIONS),\
  $(HANDOFF)/$(1)/$(partition)/$(partition)_pg.v))
# The layer of each level's supply pins that the level above connects to: the chip grid reaches the top's M8
# straps, and the top's M7 straps the partitions' M6 pins.
handoff_strap_layer = $(if $(filter cpa_top,$(1)),M8,M6)

# Liberty of the typical corner, which the flow's settings leave out. The top reads the partitions' hand-off
# views of its own revision through PARTITION_VIEWS.
handoff_libraries = $(if $(filter cpa_top,$(2)),PARTITION_VIEWS=$(CURDIR)/$(call handoff_views,$(1)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PARTITION_VIEWS)/cpa_bank_typical.lib $$(PARTITION_VIEWS)/cpa_expander_typical.lib',\
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')

# One OpenROAD session through ORFS, for its platform settings: $(1) revision, $(2) level, $(3) script, $(4) log
# name, $(5) further settings. The output stays in the level's work folder and is shown only on a failure.
handoff_session = mkdir -p $(call handoff_work,$(1),$(2)) && $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
  WORK_HOME=$(CURDIR)/$(call handoff_work,$(1),$(2)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/$(3) \
  RUN_LOG_NAME_STEM=$(4) HANDOFF_LIBERTY=$(CURDIR)/$(HANDOFF_WORK)/liberty $(call handoff_libraries,$(1),$(2)) $(5) > $(call handoff_work,$(1),$(2))/$(4).out 2>&1 \
  || { tail -n 30 $(call handoff_work,$(1),$(2))/$(4).out; echo "FAIL handoff $(1) $(2): $(4)"; exit 1; }

# The project's place gate treats an SDC name that matches nothing as a failure, and so does the hand-off.
handoff_unmatched = if grep -E '\[WARNING STA-[0-9]+\].*not found' $(call handoff_work,$(1),$(2))/$(3).out; then \
  echo "FAIL handoff $(1) $(2): $(3) has SDC names that match nothing"; exit 1; fi

# A check session of $(1) revision, $(2) level, $(3) Liberty corner, $(4) mode, $(5) sign-off corner and $(6)
# folder. Any warning fails it, an SDC name that matches nothing among them.
handoff_check_session = $(call handoff_session,$(1),$(2),handoff_check.tcl,check_$(4)_$(5),CORNERS=$(3) \
  HANDOFF_DIR=$(CURDIR)/$(6) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) HANDOFF_STRAP_LAYER=$(call handoff_strap_layer,$(2)) \
  HANDOFF_INCLUDED='$(addprefix $(CURDIR)/,$(call handoff_included,$(1),$(2)))') && \
  if grep -E '\[(WARNING|ERROR) ' $(call handoff_work,$(1),$(2))/check_$(4)_$(5).out; then \
  echo "FAIL handoff $(1) $(2): check_$(4)_$(5) has warnings"; exit 1; fi

# Every input must exist before it is hashed, since write_hash alone would hash the error and go on.
define handoff_hash
	@for file in $(1); do test -f $$file || { echo "FAIL handoff $(2): $$file is missing"; exit 1; }; done
	$(call write_hash,$(1))
endef

# KIT LIBRARIES
# OpenSTA passes no rising edge through the kit's ICG while its SE is held at 1, which test_mode does in shift, so
# every register behind a clock gate would go untimed there. The SDC and check sessions read the sequential
# libraries with the condition of that arc removed (flow/handoff_read_liberty.tcl). The Liberty views are written
# without case analysis and read the kit's files as they stand.
handoff_kit_sequential := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*.lib)
handoff_sequential := $(addprefix $(HANDOFF_WORK)/liberty/,$(notdir $(handoff_kit_sequential)))

$(HANDOFF_WORK)/liberty.hash: FORCE
	@test -n "$(handoff_kit_sequential)" || { echo "FAIL handoff: no sequential Liberty under $(FLOW_HOME)"; exit 1; }
	$(call handoff_hash,$(handoff_kit_sequential) $(HANDOFF_MK),kit)

# Every ICG cell must lose exactly one condition, that of its CLK to GCLK fall arc.
$(HANDOFF_WORK)/liberty.done: $(HANDOFF_WORK)/liberty.hash
	mkdir -p $(HANDOFF_WORK)/liberty
	for library in $(handoff_kit_sequential); do \
	  awk '/^ *cell *\(ICG/ { cells++ } \
	    previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); arcs++ } \
	    { print; previous = $$0 } END { exit !(cells > 0 && arcs == cells) }' \
	    $$library > $(HANDOFF_WORK)/liberty/$$(basename $$library) \
	  || { echo "FAIL handoff: the ICG arcs of $$library are not as expected"; exit 1; }; \
	done
	touch $@

# LEVELS
# $(1) revision, $(2) level
define handoff_level_rules
$(call handoff_work,$(1),$(2))/source.hash: FORCE
	$$(call handoff_hash,$(call handoff_sources,$(1),$(2)),$(1) $(2))

# The top's views are written over the partitions' hand-off views of the same revision.
$(call handoff_work,$(1),$(2))/view.hash: $(call handoff_work,$(1),$(2))/source.hash \
  $(if $(filter cpa_top,$(2)),$(call handoff_partition_files,$(1))) FORCE
	$(if $(filter cpa_top,$(2)),$$(call handoff_link_views,$(1)))
	$$(call handoff_hash,$(call handoff_work,$(1),$(2))/source.hash $(call handoff_view_sdc,$(1),$(2)) \
	  /opt/signoff/sdc.tcl flow/handoff_view.tcl flow/handoff_liberty_supplies.py flow/handoff_lef.tcl \
	  $(if $(filter cpa_top,$(2)),$(call handoff_partition_files,$(1))),$(1) $(2))

$(call handoff_work,$(1),$(2))/sdc.hash: $(call handoff_work,$(1),$(2))/view.hash $(HANDOFF_WORK)/liberty.done FORCE
	$$(call handoff_hash,$(call handoff_work,$(1),$(2))/view.hash $(handoff_sequential) flow/handoff_read_liberty.tcl \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(1),$(2),$(mode))) \
	  $(wildcard constraints/$(2)*.sdc) flow/handoff_sdc.tcl,$(1) $(2))

# COPIES
$(call handoff_dir,$(1),$(2))/$(2).gds: $(call handoff_work,$(1),$(2))/source.hash
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(1),$(2))/6_final.gds $$@.new
	mv $$@.new $$@

$(call handoff_dir,$(1),$(2))/$(2).v: $(call handoff_work,$(1),$(2))/source.hash
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(1),$(2))/6_final.v $$@.new
	mv $$@.new $$@

# POWER-AWARE NETLIST
# Written from the final database by OpenROAD, with a line that says so; the top's ends with the partitions' modules.
$(call handoff_work,$(1),$(2))/pg.hash: $(call handoff_work,$(1),$(2))/source.hash $(call handoff_included,$(1),$(2)) FORCE
	$$(call handoff_hash,$(call handoff_work,$(1),$(2))/source.hash flow/handoff_pg_netlist.tcl \
	  $(call handoff_included,$(1),$(2)),$(1) $(2))

$(call handoff_dir,$(1),$(2))/$(2)_pg.v: $(call handoff_work,$(1),$(2))/pg.hash
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),handoff_pg_netlist.tcl,pg,\
	  HANDOFF_ODB=$(CURDIR)/$(call handoff_source,$(1),$(2))/6_final.odb HANDOFF_OUT=$(CURDIR)/$(call handoff_work,$(1),$(2))/pg.v)
	{ echo "// $(2)_pg.v: power-aware netlist of $(2), revision $(1), with the supply pins of every instance and the"; \
	  echo "// physical cells (taps, fill, decaps), written by flow/handoff_pg_netlist.tcl (OpenROAD write_verilog"; \
	  echo "// -include_pwr_gnd) from the final database. For timing, use $(2).v."; \
	  $(if $(call handoff_included,$(1),$(2)),echo "// The modules after $(2) are the partitions' own power-aware netlists of the same revision.";) \
	  cat $(call handoff_work,$(1),$(2))/pg.v; \
	  $(foreach file,$(call handoff_included,$(1),$(2)),sed -n '/^module /,$$$$p' $(file);) } > $$@.new
	mv $$@.new $$@

# ASAP7 has a single extraction rule set, so sign-off extracts once and exports the same parasitics as SS, TT and
# FF. Each corner's SPEF is therefore the flow's OpenRCX extraction of the final database (6_final.spef), whose
# values equal sign-off's exports for A0; those differ only in the header and in the escaping of "/" in names,
# and the flow's names are the ones that match the netlist handed off with it.
$(foreach corner,SS TT FF,$(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef): $(call handoff_work,$(1),$(2))/source.hash
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(1),$(2))/6_final.spef $$@.new
	mv $$@.new $$@

# ABSTRACT
$(call handoff_dir,$(1),$(2))/$(2).lef: $(call handoff_work,$(1),$(2))/view.hash
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),handoff_lef.tcl,lef,\
	  HANDOFF_ODB=$(CURDIR)/$(call handoff_source,$(1),$(2))/6_final.odb HANDOFF_OUT=$(CURDIR)/$$@.new)
	mv $$@.new $$@

$(foreach pair,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(1),$(2),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

endef

# CORNERS
# $(1) revision, $(2) level, $(3) Liberty corner, $(4) sign-off corner
define handoff_corner_rules
# One corner a session, as for the partitions' views, so that no corner's delays reach another's view.
$(call handoff_dir,$(1),$(2))/$(2)_$(3).lib: $(call handoff_work,$(1),$(2))/view.hash
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),handoff_view.tcl,liberty_$(3),CORNERS=$(3) \
	  HANDOFF_ODB=$(CURDIR)/$(call handoff_source,$(1),$(2))/6_final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(call handoff_source,$(1),$(2))/6_final.spef \
	  HANDOFF_VIEW_SDC=$(CURDIR)/$(call handoff_view_sdc,$(1),$(2)) HANDOFF_OUT=$(CURDIR)/$$@.new)
	$$(call handoff_unmatched,$(1),$(2),liberty_$(3))
	mv $$@.new $$@

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(1),$(2),$(3),$(4),$(mode))))
endef

# MODES
# $(1) revision, $(2) level, $(3) Liberty corner, $(4) sign-off corner, $(5) mode
define handoff_mode_rules
# The mode SDCs source a common file and the sign-off tool's sdc.tcl, which counts the port delays from the
# register nearest the mean clock arrival, and that register changes from corner to corner. Each mode is therefore
# resolved at each corner, on the final database with its parasitics as sign-off reads it, and written out by
# write_sdc. The file needs neither the repository nor the tool.
$(call handoff_dir,$(1),$(2))/$(2)_$(5)_$(4).sdc: $(call handoff_work,$(1),$(2))/sdc.hash
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),handoff_sdc.tcl,sdc_$(5)_$(4),CORNERS=$(3) \
	  HANDOFF_ODB=$(CURDIR)/$(call handoff_source,$(1),$(2))/6_final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(call handoff_source,$(1),$(2))/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/$(call handoff_mode_sdc,$(1),$(2),$(5)) HANDOFF_MODE=$(5) HANDOFF_CORNER=$(4) \
	  HANDOFF_OUT=$(CURDIR)/$$@.new)
	$$(call handoff_unmatched,$(1),$(2),sdc_$(5)_$(4))
	mv $$@.new $$@

# The level's files are read back together, from the hand-off folder alone: the netlist links, its SPEF annotates
# every loaded net, the SDC resolves every name, and the LEF and Liberty carry the netlist's ports. The worst
# slacks are printed for comparison with sign-off's own figures.
$(call handoff_work,$(1),$(2))/check_$(5)_$(4).hash: $(call handoff_dir,$(1),$(2))/$(2).v \
  $(call handoff_dir,$(1),$(2))/$(2)_pg.v $(call handoff_dir,$(1),$(2))/$(2).lef $(call handoff_dir,$(1),$(2))/$(2)_$(3).lib \
  $(call handoff_dir,$(1),$(2))/$(2)_$(4).spef $(call handoff_dir,$(1),$(2))/$(2)_$(5)_$(4).sdc \
  $(HANDOFF_WORK)/liberty.done FORCE
	$$(call handoff_hash,$$(filter-out FORCE $(HANDOFF_WORK)/liberty.done,$$^) flow/handoff_check.tcl \
	  flow/handoff_supplies_check.py $(handoff_sequential) flow/handoff_read_liberty.tcl \
	  $(if $(filter cpa_top,$(2)),$(call handoff_partition_files,$(1)) $(call handoff_included,$(1),$(2))),$(1) $(2))

$(call handoff_work,$(1),$(2))/check_$(5)_$(4).done: $(call handoff_work,$(1),$(2))/check_$(5)_$(4).hash
	$$(call handoff_check_session,$(1),$(2),$(3),$(5),$(4),$(call handoff_dir,$(1),$(2)))
	@grep '^handoff ' $(call handoff_work,$(1),$(2))/check_$(5)_$(4).out
	touch $$@
endef

# REVISIONS
# The checksums cover every file of the revision, and are rewritten only when one of them changes.
define handoff_revision_rules
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS

$(HANDOFF)/$(1)/SHA256SUMS: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_outputs,$(1),$(level)) \
  $(call handoff_checks,$(1),$(level))) FORCE
	cd $(HANDOFF)/$(1) && sha256sum $(HANDOFF_LEVELS:=/*) > SHA256SUMS.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach revision,A0 B0 C0 C1 D0,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(revision),$(level)))))
$(foreach revision,A0 B0 C0 C1 D0,$(eval $(call handoff_revision_rules,$(revision))))

# BAD INPUTS
# The check must stop on A0's bank files with one of them spoiled: the SPEF cut after 5,000 nets, an SDC whose
# load names a port that isn't there, the pin l2_ready renamed in the LEF and, apart, in the Liberty view, one
# related_power_pin taken out of the Liberty view, one instance's VDD left open in the power-aware netlist, and the
# abstract's supply shapes moved off M6.
HANDOFF_FAILS := $(HANDOFF_WORK)/fails
handoff_fail_source = $(CURDIR)/$(call handoff_dir,A0,cpa_bank)
handoff_fail_files = cpa_bank.v cpa_bank_pg.v cpa_bank.lef cpa_bank_slow.lib cpa_bank_SS.spef cpa_bank_func_SS.sdc
handoff_fail_run = ! ( $(call handoff_check_session,fails/$(1),cpa_bank,slow,func,SS,$(HANDOFF_FAILS)/$(1)/files) )
handoff_fail_log = $(call handoff_work,fails/$(1),cpa_bank)/check_func_SS.out
# $(1) case, $(2) file spoiled, $(3) filter that spoils it, $(4) the finding expected in the session's log
define handoff_fail_case
	mkdir -p $(HANDOFF_FAILS)/$(1)/files
	for file in $(filter-out $(2),$(handoff_fail_files)); do ln -s $(handoff_fail_source)/$$file $(HANDOFF_FAILS)/$(1)/files/ || exit 1; done
	$(3) < $(handoff_fail_source)/$(2) > $(HANDOFF_FAILS)/$(1)/files/$(2)
	! cmp -s $(handoff_fail_source)/$(2) $(HANDOFF_FAILS)/$(1)/files/$(2)
	$(call handoff_fail_run,$(1))
	grep -q '$(4)' $(call handoff_fail_log,$(1))
endef

.PHONY: handoff-check-fails
handoff-check-fails:
	$(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MK) \
	  $(call handoff_outputs,A0,cpa_bank) $(HANDOFF_WORK)/liberty.done
	rm -rf $(HANDOFF_FAILS)
	$(call handoff_fail_case,cut_spef,cpa_bank_SS.spef,awk '/^\*D_NET/ { count++ } count <= 5000',loaded drivers have no parasitics in cpa_bank_SS.spef)
	$(call handoff_fail_case,absent_port,cpa_bank_func_SS.sdc,sed 's/get_ports {l2_data\[5\]}/get_ports {l2_data_absent}/',WARNING STA-.*l2_data_absent.*not found)
	$(call handoff_fail_case,renamed_pin,cpa_bank.lef,sed 's/\bl2_ready\b/l2_renamed/',the pins of cpa_bank.lef differ from the netlist)
	$(call handoff_fail_case,renamed_liberty_pin,cpa_bank_slow.lib,sed 's/pin("l2_ready")/pin("l2_renamed")/',the pins of cpa_bank_slow.lib differ from the netlist)
	$(call handoff_fail_case,unrelated_liberty_pin,cpa_bank_slow.lib,awk '/related_power_pin/ && !done { done = 1; next } 1',cpa_bank_slow.lib: 1 pin or bus groups lack related_power_pin)
	$(call handoff_fail_case,open_supply_pin,cpa_bank_pg.v,sed '0$(handoff_comma)/\.VDD(VDD)/s//.VDD()/',cpa_bank_pg.v: supply pin VDD of .* is on nothing)
	$(call handoff_fail_case,moved_supply,cpa_bank.lef,sed 's/LAYER M6 /LAYER M7 /',cpa_bank.lef: supply pin VDD has no port on M6)
	@echo "handoff check failed on the bad inputs, as it must"

# The supply check and the script that adds the Liberty supplies, on a small level and a small top over it
# (tests/cases/handoff_supplies), so that CI runs them without a routed database: the good files must pass, OpenSTA
# must read the views with no warning, and each bad input must fail with its own finding.
HANDOFF_CASES := tests/cases/handoff_supplies
HANDOFF_CASE_OUT := build/handoff-supplies
handoff_case_kit := $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*))
handoff_case_lef := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
handoff_case_tech := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
handoff_case_top = $(filter tiny_top,$(1))
# $(1) level, $(2) folder
handoff_case_check = python3 flow/handoff_supplies_check.py --level $(1) --netlist $(2)/$(1).v --pg-netlist $(2)/$(1)_pg.v \
  $(if $(handoff_case_top),--included $(2)/tiny_pg.v) --cell-lef $(handoff_case_lef) $(if $(handoff_case_top),$(2)/tiny.lef) \
  --abstract $(2)/$(1).lef --strap-layer $(if $(handoff_case_top),M8,M6) --tech-lef $(handoff_case_tech) --liberty $(2)/$(1)_slow.lib --kit-liberty $(handoff_case_kit)
# $(1) case, $(2) level, $(3) file spoiled, $(4) filter that spoils it, $(5) the finding expected
handoff_case = mkdir -p $(HANDOFF_CASE_OUT)/$(1) && cp $(HANDOFF_CASE_OUT)/good/* $(HANDOFF_CASE_OUT)/$(1)/ && \
  $(4) < $(HANDOFF_CASE_OUT)/good/$(3) > $(HANDOFF_CASE_OUT)/$(1)/$(3) && \
  { ! cmp -s $(HANDOFF_CASE_OUT)/good/$(3) $(HANDOFF_CASE_OUT)/$(1)/$(3) || { echo "FAIL handoff supplies: $(1) spoils nothing"; exit 1; }; } && \
  { ! $(call handoff_case_check,$(2),$(HANDOFF_CASE_OUT)/$(1)) > $(HANDOFF_CASE_OUT)/$(1)/check.log 2>&1 || \
    { echo "FAIL handoff supplies: $(1) passed"; exit 1; }; } && \
  { grep -q '$(5)' $(HANDOFF_CASE_OUT)/$(1)/check.log || { cat $(HANDOFF_CASE_OUT)/$(1)/check.log; \
    echo "FAIL handoff supplies: $(1) failed for another reason"; exit 1; }; } && \
  echo "handoff supplies: $(1) fails: $$(cat $(HANDOFF_CASE_OUT)/$(1)/check.log)"

.PHONY: handoff-supplies-fails
handoff-supplies-fails:
	@test -n "$(handoff_case_kit)" -a -f "$(handoff_case_lef)" -a -f "$(handoff_case_tech)" || { echo "FAIL handoff supplies: no kit files under $(FLOW_HOME)"; exit 1; }
	rm -rf $(HANDOFF_CASE_OUT)
	mkdir -p $(HANDOFF_CASE_OUT)/good
	cp $(HANDOFF_CASES)/tiny.v $(HANDOFF_CASES)/tiny_pg.v $(HANDOFF_CASES)/tiny_top.v $(HANDOFF_CASES)/*.lef $(HANDOFF_CASE_OUT)/good/
	{ cat $(HANDOFF_CASES)/tiny_top_pg_own.v; sed -n '/^module /,$$p' $(HANDOFF_CASES)/tiny_pg.v; } > $(HANDOFF_CASE_OUT)/good/tiny_top_pg.v
	for level in tiny tiny_top; do python3 flow/handoff_liberty_supplies.py $(handoff_case_kit) \
	  $(HANDOFF_CASES)/$${level}_slow_sta.lib $(HANDOFF_CASE_OUT)/good/$${level}_slow.lib || exit 1; done
	printf 'read_liberty %s\n' $(CURDIR)/$(HANDOFF_CASE_OUT)/good/tiny_slow.lib $(CURDIR)/$(HANDOFF_CASE_OUT)/good/tiny_top_slow.lib \
	  > $(HANDOFF_CASE_OUT)/read.tcl
	echo 'puts "handoff supplies: OpenSTA read [llength [get_lib_cells */tiny*]] views"' >> $(HANDOFF_CASE_OUT)/read.tcl
	openroad -no_init -no_splash -exit $(HANDOFF_CASE_OUT)/read.tcl > $(HANDOFF_CASE_OUT)/read.log 2>&1
	@if grep -E 'WARNING|ERROR' $(HANDOFF_CASE_OUT)/read.log; then echo "FAIL handoff supplies: OpenSTA warns on a view"; exit 1; fi
	grep -q 'OpenSTA read 2 views' $(HANDOFF_CASE_OUT)/read.log
	$(call handoff_case_check,tiny,$(HANDOFF_CASE_OUT)/good)
	$(call handoff_case_check,tiny_top,$(HANDOFF_CASE_OUT)/good)
	@if python3 flow/handoff_liberty_supplies.py $(handoff_case_kit) $(HANDOFF_CASE_OUT)/good/tiny_slow.lib \
	  $(HANDOFF_CASE_OUT)/twice.lib > $(HANDOFF_CASE_OUT)/twice.log 2>&1; then echo "FAIL handoff supplies: supplies added twice"; exit 1; fi
	grep -q 'already has supply attributes' $(HANDOFF_CASE_OUT)/twice.log
	@$(call handoff_case,unrelated_pin,tiny,tiny_slow.lib,awk '/related_power_pin/ && !done { done = 1; next } 1',lack related_power_pin)
	@$(call handoff_case,plain_supplies,tiny,tiny_slow.lib,cat $(HANDOFF_CASES)/tiny_slow_sta.lib,voltage_map names \[\])
	@$(call handoff_case,wrong_voltage,tiny,tiny_slow.lib,sed 's/voltage_map (VDD$(handoff_comma) 0.63)/voltage_map (VDD$(handoff_comma) 0.7)/',are 0.63 and 0)
	@$(call handoff_case,open_supply,tiny,tiny_pg.v,sed '0$(handoff_comma)/\.VDD(VDD)/s//.VDD()/',supply pin VDD of TAP_0 is on nothing)
	@$(call handoff_case,swapped_supply,tiny,tiny_pg.v,sed '/u_inv/$(handoff_comma)/VSS/s/\.VSS(VSS)/.VSS(VDD)/',supply pin VSS of u_inv is on VDD)
	@$(call handoff_case,missing_instance,tiny,tiny_pg.v,awk '/u_buf/ { skip = 1 } !skip { print } skip && /;/ { skip = 0 }',instances of tiny.v are missing)
	@$(call handoff_case,signal_supply,tiny,tiny.lef,sed 's/USE POWER/USE SIGNAL/',not VDD USE POWER and VSS USE GROUND)
	@$(call handoff_case,database_units,tiny,tiny.lef,sed 's/DATABASE MICRONS 1000/DATABASE MICRONS 4000/',database units 4000)
	@$(call handoff_case,off_grid,tiny,tiny.lef,sed 's/RECT  0 1.0 0.084 1.024/RECT  0 1.0 0.084 1.0245/',off the 0.001 um manufacturing grid)
	@$(call handoff_case,no_strap,tiny_top,tiny_top.lef,sed 's/LAYER M8/LAYER M7/',has no port on M8)
	@$(call handoff_case,changed_partition,tiny_top,tiny_top_pg.v,sed '/^module tiny /$(handoff_comma)/^endmodule/s/u_and/u_and_changed/',module tiny differs from tiny_pg.v)
	@echo "handoff supplies: the check passed on the good files and failed on each bad input, as it must"

# The comparison of the read-back with sign-off, on synthetic figures that agree, and with one hold figure 0.2 ps
# apart and, apart, one read-back line missing.
.PHONY: handoff-compare-fails
handoff-compare-fails:
	rm -rf $(HANDOFF_CASE_OUT)-compare
	for case in good spoil drop; do python3 tests/cases/handoff_compare_case.py $(HANDOFF_CASE_OUT)-compare/$$case \
	  $$(case $$case in spoil) echo --spoil;; drop) echo --drop;; esac) || exit 1; done
	python3 flow/handoff_compare.py A0 --work $(HANDOFF_CASE_OUT)-compare/good/work --signoff $(HANDOFF_CASE_OUT)-compare/good/signoff
	! python3 flow/handoff_compare.py A0 --work $(HANDOFF_CASE_OUT)-compare/spoil/work \
	  --signoff $(HANDOFF_CASE_OUT)-compare/spoil/signoff > $(HANDOFF_CASE_OUT)-compare/spoil.log
	grep -q 'cpa_top .*shift FF .*DIFFERENT' $(HANDOFF_CASE_OUT)-compare/spoil.log
	grep -q '17 of 18 read-backs equal' $(HANDOFF_CASE_OUT)-compare/spoil.log
	! python3 flow/handoff_compare.py A0 --work $(HANDOFF_CASE_OUT)-compare/drop/work \
	  --signoff $(HANDOFF_CASE_OUT)-compare/drop/signoff > $(HANDOFF_CASE_OUT)-compare/drop.log
	grep -q 'FAIL cpa_expander func TT: 0 read-back lines' $(HANDOFF_CASE_OUT)-compare/drop.log
	@echo "handoff compare: equal figures passed and each bad input failed, as it must"

# The read-back of each revision against the sign-off runs in build/signoff (make signoff writes them).
.PHONY: handoff-compare
handoff-compare:
	python3 flow/handoff_compare.py A0
	$(if $(handoff_b0_missing),@echo "handoff compare: B0 left out while these are missing: $(handoff_b0_missing)",python3 flow/handoff_compare.py B0)
	$(if $(handoff_c0_missing),@echo "handoff compare: C0 left out while these are missing: $(handoff_c0_missing)",python3 flow/handoff_compare.py C0)
	$(if $(handoff_c1_missing),@echo "handoff compare: C1 left out while these are missing: $(handoff_c1_missing)",python3 flow/handoff_compare.py C1)
	$(if $(handoff_d0_missing),@echo "handoff compare: D0 left out while these are missing: $(handoff_d0_missing)",python3 flow/handoff_compare.py D0)

.PHONY: handoff
handoff:
	@case "$(REVISION)" in A0|B0|C0|C1|D0) ;; *) echo "FAIL handoff: REVISION is A0, B0, C0, C1 or D0, not $(REVISION)"; exit 1;; esac
	@echo "handoff: $(handoff_revisions)$(if $(filter file,$(origin REVISION)),$(if $(handoff_b0_missing),\
	  (B0 is left out while these are missing: $(handoff_b0_missing)))$(if $(handoff_c0_missing),\
	  (C0 is left out while these are missing: $(handoff_c0_missing)))$(if $(handoff_c1_missing),\
	  (C1 is left out while these are missing: $(handoff_c1_missing)))$(if $(handoff_d0_missing),\
	  (D0 is left out while these are missing: $(handoff_d0_missing))))"
	$(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MK) \
	  $(addprefix handoff-,$(handoff_revisions))
endif

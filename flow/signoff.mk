# SIGN-OFF OF EVERY LEVEL
# From an empty build folder: each D0 level to GDS through its ECO, the full sign-off run of each level, then the
# own checks on the final databases and netlists and the regression runs. Each step starts as soon as the steps it
# needs have passed, within a memory budget, the step with the longest estimated chain to the end of the run first
# (`python3 flow/signoff_all.py --d0 --dry-run` prints the order with the estimates). One line a check in
# build/signoff_all/summary.txt, and a non-zero exit when any fails or can't run. RECORD=1 passes --record to every
# sign-off run, and RELEASE=1 adds a --release run of each level after its sign-off run and the hand-off. A0, B0,
# C0 and C1 are rebuilt and signed off at their own commits (release 1.2, fe1b10e, for A0 to C0, and 91aea6c for
# C1), since this checkout's RTL carries the D0 mends.
.PHONY: signoff clean-all

KEEP_MANIFEST ?= runs/release-1.2.manifest

signoff:
	$(MAKE) --no-print-directory clean-all
	NUM_CORES=$(NUM_CORES) python3 flow/signoff_all.py --d0 $(if $(RECORD),--record) $(if $(RELEASE),--release)

clean-all:
	rm -rf build/flow build/b0 build/c0 build/c1 build/d0 build/signoff build/signoff_all build/flat build/scan build/xreset \
	  build/targets build/unit build/bad_input build/pictures build/handoff build/handoff-work build/spares

# RELEASE MANIFEST
# Release 1.2's final files and sign-off inputs: from its commit, the commit that holds run 056's recorded figures
# and that run's build folder (RELEASED_BUILD, the build/ of its checkout). The writer checks every hash against the
# inputs that run 056's reports list.
RELEASED_BUILD ?= build
.PHONY: release-manifest release-compare-fails

release-manifest:
	python3 flow/release_manifest.py write --commit fe1b10e --record-commit 10f1443 --build $(RELEASED_BUILD) \
	  --run 056 --release 1.2 --out $(KEEP_MANIFEST)

# The compare must find every level of RELEASED_BUILD equal under this commit's sign-off inputs. On a copy with one
# byte of the C0 expander's database changed and a line added to the A0 bank's shift constraints it must name
# both, and a dry run that compares that copy must sign off A0 and C0 in the run and keep B0. A missing database
# and a manifest without the B0 top must fail the compare.
RELEASED_FAILS ?= build/bad_input/released
released_build = $(abspath $(RELEASED_BUILD))
released_fails = $(abspath $(RELEASED_FAILS))
released_bad = $(released_fails)/bad
released_no_entry = $(released_fails)/no_b0_top.manifest
# $(1) level, $(2) revision, $(3) build folder, $(4) checkout, $(5) log name, $(6) the exit status it must give,
# $(7) another manifest
released_compare = python3 flow/release_manifest.py compare $(or $(7),$(KEEP_MANIFEST)) --level $(1) --revision $(2) \
  --build $(3) --checkout $(4) --record $(4)/runs/signoff.csv > $(released_fails)/$(5).log; \
  status=$$?; cat $(released_fails)/$(5).log; test $$status -eq $(6)
released_odb := c0/flow/cpa_expander/results/asap7/cpa_expander/base/6_final.odb
released_sign_offs := $(released_fails)/dry.log

release-compare-fails:
	rm -rf $(released_fails)
	mkdir -p $(released_fails)/good $(released_bad)/build
	git archive HEAD | tar -x -C $(released_fails)/good
	for revision in A0 B0 C0; do for level in cpa_bank cpa_expander cpa_top; do \
	  $(call released_compare,$$level,$$revision,$(released_build),$(released_fails)/good,good_$${level}_$${revision},0) \
	  || exit 1; done; done

	cp -r $(released_fails)/good $(released_bad)/checkout
	echo 'set_max_transition 0.100 [current_design]' >> $(released_bad)/checkout/constraints/cpa_bank_shift.sdc
	for folder in flow b0 c0; do cp -as $(released_build)/$$folder $(released_bad)/build/ || exit 1; done
	rm $(released_bad)/build/$(released_odb)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(released_build)/$(released_odb) $(released_bad)/build/$(released_odb)
	! cmp -s $(released_build)/$(released_odb) $(released_bad)/build/$(released_odb)
	$(call released_compare,cpa_bank,A0,$(released_bad)/build,$(released_bad)/checkout,bad_sdc,1)
	grep -q '^RELEASED DIFFERS cpa_bank: constraints/cpa_bank_shift.sdc (committed' $(released_fails)/bad_sdc.log
	$(call released_compare,cpa_expander,C0,$(released_bad)/build,$(released_bad)/checkout,bad_database,1)
	grep -q '^RELEASED DIFFERS cpa_expander-c0: build/$(released_odb) (database' $(released_fails)/bad_database.log
	$(call released_compare,cpa_bank,B0,$(released_bad)/build,$(released_bad)/checkout,bad_untouched,0)

	! python3 flow/signoff_all.py --b0 --c0 --c1 --record --release --keep-released $(KEEP_MANIFEST) --dry-run \
	  --compare-build $(released_bad)/build --compare-checkout $(released_bad)/checkout \
	  --out $(released_fails)/dry > $(released_sign_offs)
	grep '^DRY  \(b0_\|c0_\)\?\(compare\|signoff\|release\|export\)_' $(released_sign_offs)
	grep '^REVISION' $(released_sign_offs)
	grep -q '^DRY  compare_bank .*DIFF .*constraints/cpa_bank_shift.sdc' $(released_sign_offs)
	grep -q '^DRY  c0_compare_expander .*DIFF .*6_final.odb' $(released_sign_offs)
	test $$(grep -c '^DRY  \(c0_\)\?\(signoff\|release\)_[a-z]* *not run (dry run: minute' $(released_sign_offs)) -eq 12
	test $$(grep -c '^DRY  b0_\(signoff\|release\)_[a-z]* *KEPT kept from run 056' $(released_sign_offs)) -eq 6
	grep -q '^REVISION A0 signed off in this run' $(released_sign_offs)
	grep -q '^REVISION B0 kept from run 056 (release 1.2)' $(released_sign_offs)
	grep -q '^REVISION C0 signed off in this run' $(released_sign_offs)

	rm $(released_bad)/build/b0/cpa_expander/6_final.odb
	$(call released_compare,cpa_expander,B0,$(released_bad)/build,$(released_bad)/checkout,missing_database,2)
	grep -q '^RELEASED MISSING cpa_expander-b0: .*b0/cpa_expander/6_final.odb is missing' \
	  $(released_fails)/missing_database.log
	grep -v '^cpa_top-b0 ' $(KEEP_MANIFEST) > $(released_no_entry)
	$(call released_compare,cpa_top,B0,$(released_build),$(released_fails)/good,no_entry,2,$(released_no_entry))
	grep -q '^RELEASED FAIL cpa_top-b0: the manifest has no entry for' $(released_fails)/no_entry.log
	@echo "release compare: every released level equal, and each bad input found different or failed, as it must"

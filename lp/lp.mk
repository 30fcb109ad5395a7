# Release 1.5: release 1.3 with each SRAM macro clocked through a gate of
# its own, so that a macro draws clock power only in the cycles where it is
# accessed. lp/rtl.patch is applied to a copy of 1.3's patched sources,
# which is synthesized and laid out anew by the same stages, in 1.2's
# outline with 1.2's pins, pin order and supply grid. 1.5 builds in a folder
# of its own by a second run of this Makefile, and any target runs for it
# as lp_<target>, for example make lp_finish, lp_views or lp_own_checks.

LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_CONFIG := signoff/$(DESIGN)_lp.toml
LP_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_lp
LP_RELEASE_DIR := lp/views
LP_PATCHES := lp/rtl.patch

# Chain order of 1.5 against 1.2's, whose scan view is taken from release
# 1.3's commit
LP_SCAN_BASE := dace4ba

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) SIGNOFF_BUILD=$(BUILD) THREADS=$(THREADS) \
  DESIGN_JSON=lp/design.json CONFIG=$(LP_CONFIG) GRADE_SETTINGS=lp/config.mk RELEASE_DIR=$(LP_RELEASE_DIR) \
  ECO_DIR=$(ECO_DIR) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) SCAN_BASE=$(LP_SCAN_BASE) RELEASE_EXTRA=$(DESIGN).v

.PHONY: lp_src lp_design lp_checks

# 1.5's copy of the sources: 1.3's patched copy, its model, tests and
# cases included, with the macro clock gates
lp_src: $(LP_SRC)/done

$(LP_BUILD)/src.sha: $(ECO_DIR)/src.sha $(LP_PATCHES) FORCE
	$(call stamp)

$(LP_SRC)/done: $(LP_BUILD)/src.sha $(ECO_SRC)/done
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -a $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	! find $(LP_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

lp_%: $(LP_SRC)/done FORCE
	$(LP_MAKE) $*

# 1.5's lock and design file in sign-off's reading, for CI
lp_design: $(LP_SRC)/done
	signoff run $(LP_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design --out $(LP_BUILD)/signoff/design

# Own checks on 1.5's netlist and layout, and the checks of a product that
# takes 1.2's place
lp_checks: lp_own_checks $(LP_BUILD)/checks/same_abstract.ok $(LP_BUILD)/checks/clock_arrival.ok

$(eval $(call drop_in_checks,$(LP_BUILD),LP_MAKE,$(LP_SIGNOFF_OUT)))

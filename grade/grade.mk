# Release 1.4: the 1,200 MHz speed grade of release 1.3. The patched sources
# of eco/ are synthesized at the grade's clock and laid out anew by the same
# stages, in 1.2's outline with 1.2's pins, pin order and supply grid. The
# grade builds in a folder of its own by a second run of this Makefile with
# the grade's design file, constraints, settings and sign-off configuration.
# Any target of the Makefile runs for the grade as grade_<target>, for
# example make grade_finish, grade_views or grade_own_checks.

GRADE_BUILD := $(BUILD)/grade
GRADE_CONFIG := signoff/$(DESIGN)_1200.toml
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_1200
GRADE_RELEASE_DIR := grade/views
GRADE_CONSTRAINTS := constraints/$(DESIGN)_1200
GRADE_PERIOD_PS := 833.3
GRADE_MODES := func shift capture atspeed

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SIGNOFF_BUILD=$(BUILD) THREADS=$(THREADS) \
  DESIGN_JSON=grade/design.json CONFIG=$(GRADE_CONFIG) CONSTRAINTS=$(GRADE_CONSTRAINTS) \
  GRADE_SETTINGS=grade/config.mk RELEASE_DIR=$(GRADE_RELEASE_DIR) ECO_DIR=$(ECO_DIR) \
  READ_VIEWS_CORE_PERIOD=$(GRADE_PERIOD_PS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) SCAN_BASE=$(GRADE_SCAN_BASE) \
  RELEASE_EXTRA=$(DESIGN).v

# Chain order of the grade against 1.2's, whose scan view is taken from
# release 1.3's commit
GRADE_SCAN_BASE := dace4ba

.PHONY: grade_sdc_check grade_design grade_checks

# The grade's sources are the patched copy of release 1.3
grade_%: $(ECO_SRC)/done FORCE
	$(GRADE_MAKE) $*

# The grade's constraints are written from 1.2's by scripts/grade_sdc.py.
# This fails if a committed one is not what the script writes.
grade_sdc_check:
	for mode in $(GRADE_MODES); do \
	  python3 scripts/grade_sdc.py constraints/$(DESIGN)_$$mode.sdc --period $(GRADE_PERIOD_PS) \
	    --label "1,200 MHz grade" --check $(GRADE_CONSTRAINTS)_$$mode.sdc || exit 1; \
	done

# The grade's lock and design file in sign-off's reading, for CI
grade_design: $(ECO_SRC)/done
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design --out $(GRADE_BUILD)/signoff/design

# Own checks on the grade's netlist and layout, and the checks of a product
# that takes 1.2's place
grade_checks: grade_own_checks $(GRADE_BUILD)/checks/same_abstract.ok $(GRADE_BUILD)/checks/clock_arrival.ok

$(eval $(call drop_in_checks,$(GRADE_BUILD),GRADE_MAKE,$(GRADE_SIGNOFF_OUT)))

# Release 1.2's views and checks are release 1.0's rules, made inside the
# patched copy with its own build folder, so that they read the copy's RTL,
# bench, constraints and final layout. What they write goes under the copy's
# build folder or into the checkout, because make hash-src deletes every file
# in the copy that the tree does not hold. This file is read before
# mk/hash_src.mk, so its settings stay recursive and no rule line names a
# directory that mk/hash_src.mk sets.
HASH_SYNTH = $(abspath $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/fse_hash.toml", "rb"))["files"]["synth"])'))

.PHONY: hash-copy-exists hash-views hash-views-commit hash-check-lef hash-check-lef-bad hash-check-lef-committed \
  hash-coupling hash-coupling-bad hash-check-scan-en hash-check-scan-en-bad hash-ir-report hash-check-cells \
  hash-check-scan hash-check-scan-bad hash-check-xcheck hash-check-xcheck-bad hash-check-slvt hash-check-slvt-bad \
  hash-check-bench-netlist hash-check-bench-netlist-bad hash-check-floorplan hash-layout-image

# The checks read the copy as it stands, which is the tree that the layout
# was built from, so a missing copy stops them and none is made here.
hash-copy-exists:
	@test -f $(HASH_DIR)/design.json || { echo "FAIL: $(HASH_SRC) is missing, run make hash-src and make hash"; exit 1; }

# views, abstract checks and coupling
# The notice line names release 1.2's rules, in the build as in views/1.2.
HASH_VIEWS_NOTICE := generated file, written by make hash-views and copied to views/1.2 by make hash-views-commit, do not edit
HASH_VIEWS_ARGS = VIEWS_COMMITTED=$(CURDIR)/views/1.2 VIEWS_NOTICE='$(HASH_VIEWS_NOTICE)'

hash-views hash-views-commit hash-check-lef hash-check-lef-bad hash-check-lef-committed hash-coupling \
hash-coupling-bad: hash-%: hash-copy-exists
	+@$(HASH_MAKE) $* $(HASH_VIEWS_ARGS)

# IR report
# The power run is the sign-off's, which takes its configuration's paths from
# the project's root, so the report is made here with release 1.2's
# configuration and the copy's final layout. The patches change neither the
# rule nor its scripts.
hash-ir-report: hash-copy-exists
	@$(MAKE) --no-print-directory ir-report IR_CONFIG=signoff/fse_hash.toml IR_RESULTS=$(HASH_FLOW_RESULTS) \
	  IR_WORK=$(HASH_BUILD)/ir IR_REPORT_DB=$(HASH_RESULTS)/6_final.odb

# scan flush, scan enable, four-state reset, SLVT share, netlist bench and floorplan
hash-check-cells hash-check-scan hash-check-scan-bad hash-check-scan-en hash-check-scan-en-bad hash-check-xcheck-bad \
hash-check-slvt hash-check-slvt-bad hash-check-bench-netlist hash-check-bench-netlist-bad: hash-%: hash-copy-exists
	+@$(HASH_MAKE) $*

# the floorplan and placed databases, then the routed one against the layer
# and reserved M7 track rules, with release 1.1's rule for a routed layout
hash-check-floorplan: hash-copy-exists
	+@$(HASH_MAKE) check-floorplan
	+@$(HASH_MAKE) clear-check-floorplan CLEAR_DB=$(HASH_RESULTS)/6_final.odb CLEAR_WORK=$(HASH_BUILD)/routed

# The copy's own signoff/fse.toml names its netlist from the copy's root,
# where no build folder is, so the synthesised netlist comes from release
# 1.2's configuration.
hash-check-xcheck: hash-copy-exists
	+@$(HASH_MAKE) check-xcheck XCHECK_SYNTH=$(HASH_SYNTH)

# release 1.2's layout pictures, beside the earlier releases'
hash-layout-image: hash-copy-exists
	+@$(HASH_MAKE) layout-image IMAGE_PNG=$(CURDIR)/doc/layout-1.2.png IMAGE_CONGESTION=$(CURDIR)/doc/congestion-1.2.png \
	  IMAGE_TITLE='fse release 1.2, closure/6_final.odb'

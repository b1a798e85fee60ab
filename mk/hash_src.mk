# Release 1.2 is release 1.1 with the patches eco/hash-*.patch on top: the
# flow-index hashes, the constraints of both modes (scan_en timed with the
# tester's budget, the SRAM checks derated), the shift round of the timing
# ECO and the bench. It is a new run of the whole flow, made in a copy of the
# project's tree under build/hash/src, with its own build folder beside it,
# so that releases 1.0 and 1.1 keep every file they are built from.
# design.json of the copy names its files from the project's root, so that
# sign-off reads the copy.
HASH_DIR := $(abspath $(BUILD))/hash
HASH_SRC := $(HASH_DIR)/src
HASH_BUILD := $(HASH_DIR)/build
HASH_PATCHES := $(sort $(wildcard eco/clear-*.patch)) $(sort $(wildcard eco/hash-*.patch))
HASH_TREE := Makefile design.json mk flow scripts constraints rtl tb models tests signoff
HASH_SOURCES := $(shell find $(HASH_TREE) -type f 2>/dev/null) $(HASH_PATCHES)

.PHONY: hash-src
hash-src: $(HASH_DIR)/design.json

# The copy is made beside the old one and only the files whose content
# changed are written over, so that runs reading the copy are not disturbed.
$(HASH_DIR)/design.json: $(HASH_SOURCES)
	rm -rf $(HASH_SRC).new
	mkdir -p $(HASH_SRC).new $(HASH_SRC)
	cp -r $(HASH_TREE) $(HASH_SRC).new/
	for patch in $(HASH_PATCHES); do \
	  patch -d $(HASH_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	rsync -r -l -c --delete $(HASH_SRC).new/ $(HASH_SRC)/
	rm -rf $(HASH_SRC).new
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(HASH_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(HASH_SRC)) $@

# Make inside the copy, with the copy's build folder: HASH_MAKE TARGETS.
# The copy's stages are stamped by the content of their inputs, as release
# 1.0's are, so a copy made again restarts only the stages whose inputs
# changed.
HASH_MAKE = $(MAKE) --no-print-directory -C $(HASH_SRC) BUILD=$(HASH_BUILD)
HASH_FLOW_RESULTS := $(HASH_BUILD)/flow/results/asap7/fse/base
# the closing round's layout with the grid vias mended (mk/grid.mk)
HASH_RESULTS := $(HASH_BUILD)/flow/results/asap7/fse/closure_grid

# the layout of release 1.2: the flow to GDS and the two timing rounds
.PHONY: hash
hash: hash-src
	$(HASH_MAKE) final eco

# CI on release 1.2: the flow through global placement in the copy, held to
# its constraints in both modes, its macros and supplies, the early sign-off
# and the floorplan targets of the placed database
.PHONY: hash-ci-flow hash-ci-early hash-ci-floorplan
hash-ci-flow: hash-src
	$(HASH_MAKE) ci-flow ci-flow-bad

hash-ci-early: hash-src
	$(HASH_MAKE) global-place
	signoff run signoff/fse_hash.toml --early $(HASH_FLOW_RESULTS)/3_3_place_gp.odb

hash-ci-floorplan: hash-src
	$(HASH_MAKE) check-floorplan

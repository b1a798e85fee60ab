# Release 1.1 is release 1.0 with the patches of eco/ applied to a copy of
# its RTL, bench and models. design.json of the copy names its files from the
# project's root, so that sign-off reads the copy.
CLEAR_DIR := $(abspath $(BUILD))/clear
CLEAR_SRC := $(CLEAR_DIR)/src
CLEAR_PATCHES := $(sort $(wildcard eco/clear-*.patch))
CLEAR_SOURCES := mk/clear_src.mk design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv) $(CLEAR_PATCHES)

.PHONY: clear-src
clear-src: $(CLEAR_DIR)/design.json

$(CLEAR_DIR)/design.json: $(CLEAR_SOURCES)
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r rtl tb models design.json $(CLEAR_SRC)/
	for patch in $(CLEAR_PATCHES); do \
	  patch -d $(CLEAR_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(CLEAR_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(CLEAR_SRC)) $@

# Release 1.2 function change

.PHONY: eco_source eco_synth

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(shell find rtl tb model -type f -not -name '*.pyc') design.json)

# Patched copy of the frozen sources
eco_source: $(ECO_SOURCE)/design.json

$(ECO_BUILD)/source.md5: FORCE
	$(call stamp,$(ECO_INPUTS) $(ECO_PATCHES) eco/eco.mk eco/design_paths.py,$(ECO_PATCHES))

# Apply the patches in name order to a fresh copy. A hunk that needs an offset or fuzz fails the
# build as well as a rejected one, so that a patch never lands on moved code unnoticed.
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.md5
	@rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb model design.json $(ECO_SOURCE).new/
	@find $(ECO_SOURCE).new -name '*.pyc' -delete
	@for patch in $(ECO_PATCHES); do \
	  echo "eco_source: applying $$patch"; \
	  output=$$(patch -p1 -d $(ECO_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$output" | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q -E 'offset|fuzz|FAILED|ignored'; then \
	    echo "eco_source: FAIL, $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	@python3 eco/design_paths.py $(ECO_SOURCE).new/design.json $(ECO_SOURCE).new/design.json.new $(ECO_SOURCE)
	@mv $(ECO_SOURCE).new/design.json.new $(ECO_SOURCE).new/design.json
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)

# Synthesis of the patched RTL, with the script and settings of the base
eco_synth: eco_source
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json)" \
	  $(ECO_BUILD)/synth/$(DESIGN).v

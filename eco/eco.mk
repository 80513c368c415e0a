# Seacoast-REN ECO build

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_COPIED = rtl model tb sim tests
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_KEY_FILES = design.json $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f))

.PHONY: eco-src eco-check

eco-src: $(ECO_BUILD)/src.done

# Hash the sources and patches
$(ECO_BUILD)/src.key: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_KEY_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco-src: inputs changed"; fi

# Copy the sources and apply the patches in name order
# The bench and sign-off read design.json's paths from the repository root, so the copy's paths
# under the copied folders are given the copy's prefix. The specification and flow files stay where
# they are.
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.key
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch failed"; exit 1; }; \
	done
	jq --arg prefix '$(ECO_SRC)/' \
	  'walk(if type == "string" and (split("/")[0] | IN($$ARGS.positional[])) then $$prefix + . else . end)' \
	  $(ECO_SRC)/design.json --args $(ECO_COPIED) > $(ECO_SRC)/design.json.new
	mv -f $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	touch $@

# Function checks of the ECO copy
eco-check: eco-src
	signoff run signoff/rename_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out $(ECO_BUILD)/signoff

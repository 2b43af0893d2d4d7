# ----------------------------------------------------------------------------
# eco.mk  Patched copy of the repository for the ECO
# ----------------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(abspath $(ECO_DIR)/src)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

export ECO_SRC

.PHONY: eco-src

# ---- Key --------------------------------------------------------------------

# The copy is rebuilt when the committed tree or a patch changes in content.
$(ECO_DIR)/src.key: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse 'HEAD^{tree}'; sha1sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# ---- Copy and patches -------------------------------------------------------

# patch exits 0 on a hunk placed at an offset, so its output is read as well:
# any line other than the name of a patched file fails the copy.
$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	rm -rf $(ECO_DIR)/src $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	git archive --format=tar HEAD | tar -x -C $(ECO_DIR)/src.new
	@for patch_file in $(ECO_PATCHES); do \
	    echo "patch -p1 --fuzz=0 < $$patch_file"; \
	    patch -d $(ECO_DIR)/src.new -p1 --fuzz=0 --forward --no-backup-if-mismatch -r - \
	        < $$patch_file > $(ECO_DIR)/patch.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || grep -qv '^patching file ' $(ECO_DIR)/patch.log; then \
	        cat $(ECO_DIR)/patch.log; echo "$$patch_file does not apply exactly"; exit 1; \
	    fi; \
	done
	mv $(ECO_DIR)/src.new $(ECO_DIR)/src
	touch $@

eco-src: $(ECO_DIR)/src.done

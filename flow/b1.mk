# B1: functional ECO on B0's routed block

B1_BUILD := build/b1
B1_SRC := $(B1_BUILD)/src
B1_DESIGN := $(B1_BUILD)/design.json
B1_PATCHES := $(sort $(wildcard eco/*.patch))

# Files of the project that the patched copy holds, so that every target of
# the project runs on it from its own folder
B1_COPY := Makefile design.json rtl tb sim tools flow scripts checks constraints model tests signoff

.PHONY: b1-src b1-sim b1-sim-top b1-unit b1-rate-seeds b1-synth

# Build the patched copy in a scratch folder, then bring over only the files
# whose content changed, so that its targets are redone only for those
b1-src:
	@echo "== b1 sources, $(words $(B1_PATCHES)) patches"
	@rm -rf $(B1_BUILD)/src.new && mkdir -p $(B1_BUILD)/src.new $(B1_SRC)
	@cp -r $(B1_COPY) $(B1_BUILD)/src.new/
	@for patch in $(B1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(B1_BUILD)/src.new < $$patch \
	    || { echo "b1-src: $$patch does not apply"; exit 1; }; \
	  echo "b1-src: applied $$patch"; done
	@rsync -r --checksum --delete --exclude /build $(B1_BUILD)/src.new/ $(B1_SRC)/
	@rm -rf $(B1_BUILD)/src.new
	@mkdir -p $(B1_SRC)/build
	@python3 scripts/b1_design.py $(B1_SRC)/design.json $(B1_SRC) $(B1_DESIGN)

# Targets of the project on the patched copy, each in the copy's own build folder
b1-sim b1-sim-top b1-unit b1-rate-seeds b1-synth: b1-src
	$(MAKE) --no-print-directory -C $(B1_SRC) $(patsubst b1-%,%,$@) THREADS=$(THREADS)

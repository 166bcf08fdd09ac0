# Engineering change orders on the chip

ECO_DIR := build/eco
ECO_THREADS ?= 4
eco_src := $(ECO_DIR)/src
eco_logs := $(ECO_DIR)/logs
eco_netlist := $(ECO_DIR)/synth/aukiview.v

# Sources of the frozen release and the patches, in name order
# make eco-synth ECO_PATCHES= takes the release sources unchanged through the
# same steps, which gives the netlist that the patched one is compared with.
eco_originals := $(sort $(shell find rtl tb tests/cases -type f)) macro/pixel_array/pixel_array.v
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
eco_patches := $(ECO_PATCHES)

.PHONY: eco-sources eco-synth
eco-sources: $(eco_src)/applied
eco-synth: $(eco_netlist)

# Copy the sources and apply the patches
# The copy is made afresh whenever a source or a patch changes, so that every
# patch meets the text it was written against. A patch that rejects a hunk,
# finds no file or looks reversed stops the target.
$(ECO_DIR)/sources.key: $(eco_originals) $(eco_patches) FORCE
	$(call refresh_key,$^,)

$(eco_src)/applied: $(ECO_DIR)/sources.key
	@rm -rf $(eco_src)
	@mkdir -p $(eco_src)/macro/pixel_array $(eco_src)/tests
	@cp -r rtl tb $(eco_src)/
	@cp macro/pixel_array/pixel_array.v $(eco_src)/macro/pixel_array/
	@cp -r tests/cases $(eco_src)/tests/
	@for patch in $(abspath $(eco_patches)); do \
		echo "eco: applying $$patch"; \
		patch -d $(eco_src) -p1 --no-backup-if-mismatch --batch --forward -i $$patch < /dev/null \
			|| { echo "eco: $$patch does not apply to the release sources"; exit 1; }; \
	done
	@touch $@
	@echo "eco: release sources in $(eco_src), patches applied: $(words $(eco_patches))"

# Synthesize the patched chip as the release was synthesized
# The release's Liberty copies and the partition's views enter the key by
# content, never as prerequisites, so that no target here writes the
# release's build.
eco_sources := $(call design_files,aukiview_eco)
eco_views := $(aukiview_synth_io_lib) $(aukiview_own_libs) $(aukiview_partition_views)

$(eco_sources): $(eco_src)/applied

$(ECO_DIR)/synth.key: $(eco_sources) $(AUKIVIEW_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call refresh_key,$^ $(eco_views),$(aukiview_synth_settings) THREADS=$(ECO_THREADS))

$(eco_netlist): $(ECO_DIR)/synth.key
	@mkdir -p $(eco_logs)
	@echo "synth: aukiview from $(words $(eco_sources)) files in $(eco_src)"
	@THREADS=$(ECO_THREADS) $(aukiview_synth_settings) \
		$(call synthesize,aukiview,aukiview,$(ECO_DIR)/synth,$(AUKIVIEW_SDC),$(eco_sources),$(eco_logs)/synth.log) \
		|| { tail -20 $(eco_logs)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_DIR)/synth/results.txt | sed "s/^/synth: /"

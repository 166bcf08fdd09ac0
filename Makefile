# Aukiview-VPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/flow.mk

# Kit views
# Sign-off reads the IHP SG13G2 views of the flow platform, whose technology
# LEF and Liberty differ from the kit's own release, so the flow reads the same.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LIBERTY_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIBERTY_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIBERTY_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
RC_FILE := $(PLATFORM)/setRC.tcl

# Refresh a stage's key from the sums of its inputs and the words of its
# settings. The key changes only when they do, so a stage runs again on a
# change of content, never of date alone.
define refresh_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$(1)) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "key: $@ changed"; fi
endef

# Read the RTL file list of a level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

include flow/pe_array.mk

# The chip level
-include flow/aukiview.mk
-include flow/aukiview_gds.mk

# The project's own sign-off checks
-include flow/signoff.mk

# Reports of the sign-off runs
include flow/reports.mk

# Hand-off views and the pad list
include flow/handoff.mk

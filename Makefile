# Brackley-WCB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp
THREADS ?= 4
export THREADS

LEVELS := wcb_slice wcb

# black boxes of each level's synthesis
BLACKBOXES_wcb_slice :=
BLACKBOXES_wcb := wcb_slice

# OpenROAD stages of each level in order, as script:database
STAGES_wcb_slice := floorplan:2_1_floorplan pdn:2_2_pdn place:3_2_place cts:4_cts route:5_route finish:6_final
STAGES_wcb := floorplan:2_1_floorplan pdn:2_2_pdn place:3_2_place

# database that the early sign-off reads: placed where CI places the level
EARLY_wcb_slice := build/wcb_slice/3_2_place.odb
EARLY_wcb := build/wcb/1_synth.v

.PHONY: all synth model bench early FORCE
all: synth

FORCE:

# Stamps carry the hash of a stage's inputs and change date only when that
# hash does, because the checkout is laid out anew in every session while
# build/ is kept.
define synth_rules
build/$(1)/stamps/synth: FORCE
	@flow/stamp.sh $$@ -s "blackboxes=$(BLACKBOXES_$(1))" \
	  flow/synth.tcl $$$$(flow/rtl_files.sh $(1) || echo rtl/$(1).v)

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	@echo "synth $(1): log in build/$(1)/logs/1_synth.log"
	@LEVEL=$(1) BUILD_DIR=build/$(1) BLACKBOXES="$(BLACKBOXES_$(1))" \
	  VERILOG_FILES="$$$$(flow/rtl_files.sh $(1))" \
	  yosys -c flow/synth.tcl >build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/1_synth.log; exit 1; }
	@sed -n '/^Summary/,$$$$p' build/$(1)/1_synth.stat.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/1_synth.v
synth: synth-$(1)
endef

# one OpenROAD stage: level, script, database written, database read
define stage_rules
build/$(1)/stamps/$(2): FORCE
	@flow/stamp.sh $$@ -s "level=$(1)" $$(wildcard flow/lib/*.tcl) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl \
	  $$(wildcard flow/scan.tcl) $$(wildcard constraints/$(1).*.sdc)

build/$(1)/$(3).odb: $(4) build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	@echo "$(2) $(1): log in build/$(1)/logs/$(2).log"
	@LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) \
	  openroad -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl >build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(3).odb
endef

# chain a level's stages, each reading the one before
pair = $(subst :, ,$(firstword $(3)))
define stage_chain
$(if $(3),$(eval $(call stage_rules,$(1),$(word 1,$(pair)),$(word 2,$(pair)),$(2))) \
$(call stage_chain,$(1),build/$(1)/$(word 2,$(pair)).odb,$(wordlist 2,$(words $(3)),$(3))))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(call stage_chain,$(level),build/$(level)/1_synth.v,$(STAGES_$(level))))

# GDS of the routed slice, streamed from its DEF with the kit's cell
# layouts. The register file has none in the kit and stays an empty cell.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS_wcb_slice := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS_wcb_slice := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
build/wcb_slice/stamps/gds: FORCE
	@flow/stamp.sh $@ -s "lefs=$(GDS_LEFS_wcb_slice)" -s "cells=$(GDS_CELLS_wcb_slice)" flow/lib/stream_gds.py

build/wcb_slice/6_final.gds: build/wcb_slice/6_final.odb build/wcb_slice/stamps/gds
	@echo "gds wcb_slice: log in build/wcb_slice/logs/gds.log"
	@$(PYTHON_EXE) flow/lib/stream_gds.py --def build/wcb_slice/6_final.def --top wcb_slice --out $@ \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS_wcb_slice)) \
	  $(addprefix --gds ,$(GDS_CELLS_wcb_slice)) --allow-empty 'fakeregfile_.*' \
	  >build/wcb_slice/logs/gds.log 2>&1 || { tail -n 20 build/wcb_slice/logs/gds.log; exit 1; }

.PHONY: gds-wcb_slice
gds-wcb_slice: build/wcb_slice/6_final.gds

# slice views for the top, from the slice's placed database
SLICE_VIEWS := build/wcb_slice/views/wcb_slice.lef
build/wcb_slice/stamps/views: FORCE
	@flow/stamp.sh $@ $(wildcard flow/lib/*.tcl) flow/wcb_slice/setup.tcl flow/wcb_slice/views.tcl \
	  constraints/wcb_slice.func.sdc

$(SLICE_VIEWS): build/wcb_slice/3_2_place.odb build/wcb_slice/stamps/views
	@mkdir -p build/wcb_slice/logs
	@echo "views wcb_slice: log in build/wcb_slice/logs/views.log"
	@LEVEL=wcb_slice BUILD_DIR=build/wcb_slice THREADS=$(THREADS) VIEW_STAGE=3_2_place \
	  openroad -exit -no_init -threads $(THREADS) flow/wcb_slice/views.tcl >build/wcb_slice/logs/views.log 2>&1 \
	  || { tail -n 30 build/wcb_slice/logs/views.log; exit 1; }

.PHONY: views-wcb_slice
views-wcb_slice: $(SLICE_VIEWS)
build/wcb/2_1_floorplan.odb: $(SLICE_VIEWS)

# protocol models
model:
	$(MAKE) -C murphi

# testbench on the RTL
bench:
	signoff run signoff/wcb.toml --only lock,design,bench --out build/signoff/bench

# constraints before routing, on each level
define early_rules
.PHONY: early-$(1)
early-$(1): $(EARLY_$(1))
	signoff run signoff/$(1).toml --early $(EARLY_$(1))
early: early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# floorplan and scan targets of the placed slice
.PHONY: check-floorplan
check-floorplan: build/wcb_slice/3_2_place.odb
	LEVEL=wcb_slice BUILD_DIR=build/wcb_slice openroad -exit -no_init tests/check_floorplan.tcl

# what CI runs on every landing
.PHONY: ci
ci:
	signoff run signoff/wcb.toml --only lock,design,bench --out build/signoff/ci_function
	$(MAKE) place-wcb_slice views-wcb_slice synth-wcb
	$(MAKE) check-floorplan
	signoff run signoff/wcb_slice.toml --early build/wcb_slice/3_2_place.odb --out build/signoff/ci_early_wcb_slice
	signoff run signoff/wcb.toml --early build/wcb/1_synth.v --out build/signoff/ci_early_wcb

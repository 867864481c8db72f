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
STAGES_wcb_slice := floorplan:2_1_floorplan pdn:2_2_pdn place:3_2_place cts:4_cts grt:5_1_grt prep:5_1_prep route:5_route repair:5_2_repair resume:5_3_resume finish:6_final
STAGES_wcb := floorplan:2_1_floorplan pdn:2_2_pdn place:3_2_place cts:4_cts grt:5_1_grt route:5_route repair:5_2_repair resume:5_3_resume finish:6_final

# database that the early sign-off reads: placed where CI places the level
EARLY_wcb_slice := build/wcb_slice/3_2_place.odb
EARLY_wcb := build/wcb/1_synth.v

.PHONY: all synth model bench early FORCE
all: synth

FORCE:

# A stage that writes its database before its last step (a route round, a
# swap session, the views' second corner) must not be taken as done when
# it is cut off: each such recipe leaves a marker with make's process id
# while it runs, and a marker whose make is gone takes its target with it
# when make next reads this file, so that the stage runs again.
MAKE_PID := $(shell echo $$PPID)
$(foreach m,$(wildcard build/*/*.partial build/*/views/*.partial),\
  $(if $(shell kill -0 $$(cat $(m)) 2>/dev/null && echo alive),,$(shell rm -f $(m:.partial=) $(m))))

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

# the flow/lib scripts besides platform.tcl that a stage's script sources,
# so that a change to one of them redoes only the stages that read it
lib_sources = $(filter-out flow/lib/platform.tcl,$(sort $(shell sed -n 's|.*flow/lib/\([a-z_]*\.tcl\).*|flow/lib/\1|p' $(1))))

# one OpenROAD stage: level, script, database written, database read
define stage_rules
build/$(1)/stamps/$(2): FORCE
	@flow/stamp.sh $$@ -s "level=$(1)" flow/lib/platform.tcl $$(call lib_sources,flow/$(1)/$(2).tcl) \
	  flow/$(1)/setup.tcl flow/$(1)/$(2).tcl \
	  $$(wildcard flow/scan.tcl) $$(wildcard constraints/$(1).*.sdc)

build/$(1)/$(3).odb: $(4) build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	@mkdir -p $$(@D) && echo $(MAKE_PID) >$$@.partial
	@echo "$(2) $(1): log in build/$(1)/logs/$(2).log"
	@LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) \
	  openroad -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl >build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
	@rm -f $$@.partial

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

# GDS of each routed level, streamed from its DEF with the kit's cell
# layouts. The register file has none in the kit and stays an empty cell;
# the top takes the slice's GDS.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_wcb_slice := $(GDS_LEFS)
GDS_CELLS_wcb_slice := $(GDS_CELLS)
GDS_LEFS_wcb := $(GDS_LEFS) build/wcb_slice/views/wcb_slice.lef
GDS_CELLS_wcb := $(GDS_CELLS) build/wcb_slice/6_final.gds

define gds_rules
build/$(1)/stamps/gds: FORCE
	@flow/stamp.sh $$@ -s "lefs=$$(GDS_LEFS_$(1))" -s "cells=$$(GDS_CELLS_$(1))" flow/lib/stream_gds.py

build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/stamps/gds $$(filter build/%,$$(GDS_CELLS_$(1)) $$(GDS_LEFS_$(1)))
	@mkdir -p $$(@D) && echo $(MAKE_PID) >$$@.partial
	@echo "gds $(1): log in build/$(1)/logs/gds.log"
	@$$(PYTHON_EXE) flow/lib/stream_gds.py --def build/$(1)/6_final.def --top $(1) --out $$@ \
	  --tech $$(ASAP7_DIR)/KLayout/asap7.lyt $$(addprefix --lef ,$$(GDS_LEFS_$(1))) \
	  $$(addprefix --gds ,$$(GDS_CELLS_$(1))) --allow-empty 'fakeregfile_.*' \
	  >build/$(1)/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/logs/gds.log; exit 1; }
	@rm -f $$@.partial

.PHONY: gds-$(1)
gds-$(1): build/$(1)/6_final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Slice views for the top, from the routed slice: abstract LEF, and a
# timing model for each corner from its own session
SLICE_VIEWS := build/wcb_slice/views/wcb_slice.lef
build/wcb_slice/stamps/views: FORCE
	@flow/stamp.sh $@ $(wildcard flow/lib/*.tcl) flow/wcb_slice/setup.tcl flow/wcb_slice/views.tcl \
	  constraints/wcb_slice.func.sdc

$(SLICE_VIEWS): build/wcb_slice/6_final.odb build/wcb_slice/stamps/views
	@mkdir -p build/wcb_slice/logs
	@mkdir -p $(@D) && echo $(MAKE_PID) >$@.partial
	@echo "views wcb_slice: log in build/wcb_slice/logs/views.log"
	@LEVEL=wcb_slice BUILD_DIR=build/wcb_slice THREADS=$(THREADS) VIEW_STAGE=6_final \
	  openroad -exit -no_init -threads $(THREADS) flow/wcb_slice/views.tcl >build/wcb_slice/logs/views.log 2>&1 \
	  || { tail -n 30 build/wcb_slice/logs/views.log; exit 1; }
	@rm -f $@.partial

.PHONY: views-wcb_slice
views-wcb_slice: $(SLICE_VIEWS)
build/wcb/2_1_floorplan.odb: $(SLICE_VIEWS)

# Hand-off views of both revisions, one folder each. The target builds no
# database: it reads the routed ones that make signoff and the ECO stage
# leave, and fails on any that is missing or older than its views.
HANDOFF_DIR := build/handoff
.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base:
	THREADS=$(THREADS) flow/lib/handoff.sh base build/wcb_slice build/wcb $(HANDOFF_DIR)/base

handoff-eco:
	THREADS=$(THREADS) flow/lib/handoff.sh eco build/wcb_slice_eco build/wcb_eco $(HANDOFF_DIR)/eco

# planned channel tracks against the routed slice of a revision
.PHONY: channel-compare
channel-compare:
	openroad -python -exit flow/lib/channel_compare.py --db $(SLICE_DIR)/6_final.odb --def $(SLICE_DIR)/6_final.def \
	  --congestion $(SLICE_DIR)/logs/5_route_congestion.rpt --drc $(SLICE_DIR)/logs/5_route_drc.rpt

# protocol models
model:
	$(MAKE) -C murphi

# ECO revision: the frozen RTL and bench copied to build/eco and patched there
ECO_DIR := build/eco
ECO_STAMP := $(ECO_DIR)/stamps/copy

$(ECO_DIR)/stamps/sources: FORCE
	@mkdir -p $(ECO_DIR)/stamps
	@flow/stamp.sh $@ $(sort $(wildcard rtl/*.v tb/*)) eco/rtl.patch eco/tb.patch

$(ECO_STAMP): $(ECO_DIR)/stamps/sources
	@echo "eco: copy rtl and tb to $(ECO_DIR), apply eco/rtl.patch and eco/tb.patch"
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@cp -r rtl tb $(ECO_DIR)/
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) <eco/rtl.patch
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) <eco/tb.patch
	@touch $@

.PHONY: eco-rtl bench-eco bench-eco-case synth-eco eco-cells ci-eco
eco-rtl: $(ECO_STAMP)

# bench of the ECO revision on its patched RTL, at the top and at the slice
bench-eco: $(ECO_STAMP)
	signoff run signoff/wcb_eco.toml -j 2 --only design,bench --out build/signoff/bench_eco
	signoff run signoff/wcb_slice_eco.toml -j 2 --only design,bench --out build/signoff/bench_slice_eco

# The ECO's bench on the base RTL, as if the patch were left out: the snoop
# run must fail on the one-edge window.
bench-eco-case: $(ECO_STAMP)
	@mkdir -p $(ECO_DIR)/case
	@$(call expect_failure,sh eco/bench_case.sh rtl $(ECO_DIR)/tb $(ECO_DIR)/case +test=snoops +seed=6,$(ECO_DIR)/case/case.log,one-edge window)

# bench, coverage and mutants of the ECO revision, for CI
ci-eco: $(ECO_STAMP)
	signoff run signoff/wcb_eco.toml -j 2 --only design,bench,coverage,mutants --out build/signoff/ci_function_eco
	signoff run signoff/wcb_slice_eco.toml -j 2 --only design,bench,coverage,mutants --out build/signoff/ci_function_wcb_slice_eco

# the patched slice through the base's synthesis script, and its cells against the base's
build/wcb_slice_eco/1_synth.v: $(ECO_STAMP) flow/synth.tcl
	@mkdir -p build/wcb_slice_eco/logs
	@echo "synth wcb_slice_eco: log in build/wcb_slice_eco/logs/1_synth.log"
	@files=$$(cd $(ECO_DIR) && sh $(CURDIR)/flow/rtl_files.sh wcb_slice) || exit 1; \
	LEVEL=wcb_slice BUILD_DIR=build/wcb_slice_eco BLACKBOXES= VERILOG_FILES="$$(printf '$(ECO_DIR)/%s ' $$files)" \
	  yosys -c flow/synth.tcl >build/wcb_slice_eco/logs/1_synth.log 2>&1 \
	  || { tail -n 20 build/wcb_slice_eco/logs/1_synth.log; exit 1; }
	@sed -n '/^Summary/,$$p' build/wcb_slice_eco/1_synth.stat.txt

synth-eco: build/wcb_slice_eco/1_synth.v

# ABC maps the whole slice afresh, so the mapped cells differ far from the
# change. The generic gates before mapping follow the RTL and show the change
# itself.
eco-cells: build/wcb_slice/1_synth.v build/wcb_slice_eco/1_synth.v
	python3 eco/synth_diff.py build/wcb_slice/1_synth.stat.txt build/wcb_slice_eco/1_synth.stat.txt
	@mkdir -p $(ECO_DIR)/gates
	@for revision in base eco; do \
	  dir=$$([ $$revision = base ] && echo . || echo $(ECO_DIR)); \
	  files=$$(cd $$dir && sh $(CURDIR)/flow/rtl_files.sh wcb_slice) || exit 1; \
	  echo "generic gates of the $$revision slice: log in $(ECO_DIR)/gates/$$revision.log"; \
	  VERILOG_FILES="$$(printf "$$dir/%s " $$files)" OUT=$(ECO_DIR)/gates/$$revision.stat \
	    yosys -c eco/generic_gates.tcl >$(ECO_DIR)/gates/$$revision.log 2>&1 || exit 1; \
	done
	python3 eco/synth_diff.py $(ECO_DIR)/gates/base.stat $(ECO_DIR)/gates/eco.stat

# ECO revision's slice: the edit that makes the base slice's netlist equal
# to the patched one, applied to the base slice's final database, then its
# GDS and views. The base's chain report stands, since the edit adds no flop.
ECO_SLICE_DIR := build/wcb_slice_eco
ECO_TOP_DIR := build/wcb_eco

$(ECO_SLICE_DIR)/stamps/patch: FORCE
	@flow/stamp.sh $@ eco/find_patch.py eco/netlist.py

$(ECO_SLICE_DIR)/eco/edit.tcl: build/wcb_slice/6_final.odb $(ECO_SLICE_DIR)/1_synth.v $(ECO_SLICE_DIR)/stamps/patch
	@mkdir -p $(ECO_SLICE_DIR)/logs $(ECO_SLICE_DIR)/eco
	@echo "eco patch wcb_slice: log in $(ECO_SLICE_DIR)/logs/patch.log"
	@python3 eco/find_patch.py --base build/wcb_slice/6_final.v --eco $(ECO_SLICE_DIR)/1_synth.v \
	  --work $(ECO_SLICE_DIR)/eco --tcl $@ >$(ECO_SLICE_DIR)/logs/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_SLICE_DIR)/logs/patch.log; exit 1; }
	@grep -E '^(PASS|FAIL)|tied to|new cells' $(ECO_SLICE_DIR)/logs/patch.log

# The ECO's detailed route goes on to pass ECO_ROUTE_ITERATIONS at most.
ECO_ROUTE_ITERATIONS ?= 20

$(ECO_SLICE_DIR)/stamps/eco: FORCE
	@flow/stamp.sh $@ $(wildcard flow/lib/*.tcl) flow/wcb_slice/setup.tcl eco/slice.tcl constraints/wcb_slice.func.sdc

$(ECO_SLICE_DIR)/6_1_eco.odb: build/wcb_slice/6_final.odb $(ECO_SLICE_DIR)/eco/edit.tcl $(ECO_SLICE_DIR)/stamps/eco
	@mkdir -p $(@D) && echo $(MAKE_PID) >$@.partial
	@echo "eco wcb_slice: log in $(ECO_SLICE_DIR)/logs/eco.log"
	@LEVEL=wcb_slice BUILD_DIR=$(ECO_SLICE_DIR) BASE_DIR=build/wcb_slice ECO_EDIT=$(ECO_SLICE_DIR)/eco/edit.tcl \
	  THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS) eco/slice.tcl >$(ECO_SLICE_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_SLICE_DIR)/logs/eco.log; exit 1; }
	@rm -f $@.partial
	@cp build/wcb_slice/scan_chains.txt $(ECO_SLICE_DIR)/scan_chains.txt
	@grep -E '^(base (slow|fast)|eco: .* (added|taken|reroute))' $(ECO_SLICE_DIR)/logs/eco.log

$(ECO_SLICE_DIR)/stamps/eco_route: FORCE
	@flow/stamp.sh $@ -s "route_iterations=$(ECO_ROUTE_ITERATIONS)" $(wildcard flow/lib/*.tcl) flow/wcb_slice/setup.tcl \
	  eco/route.tcl eco/route_end.tcl constraints/wcb_slice.func.sdc

$(ECO_SLICE_DIR)/6_final.odb: $(ECO_SLICE_DIR)/6_1_eco.odb $(ECO_SLICE_DIR)/stamps/eco_route
	@mkdir -p $(@D) && echo $(MAKE_PID) >$@.partial
	@echo "eco route wcb_slice: log in $(ECO_SLICE_DIR)/logs/eco_route.log"
	@LEVEL=wcb_slice BUILD_DIR=$(ECO_SLICE_DIR) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) THREADS=$(THREADS) \
	  openroad -exit -no_init -threads $(THREADS) eco/route.tcl >$(ECO_SLICE_DIR)/logs/eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_SLICE_DIR)/logs/eco_route.log; exit 1; }
	@rm -f $@.partial
	@grep -E '^(eco route: .*(route|left)|eco (slow|fast):)' $(ECO_SLICE_DIR)/logs/eco_route.log

$(ECO_SLICE_DIR)/stamps/gds: FORCE
	@flow/stamp.sh $@ -s "lefs=$(GDS_LEFS_wcb_slice)" -s "cells=$(GDS_CELLS_wcb_slice)" flow/lib/stream_gds.py

$(ECO_SLICE_DIR)/6_final.gds: $(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/stamps/gds
	@mkdir -p $(@D) && echo $(MAKE_PID) >$@.partial
	@echo "gds wcb_slice_eco: log in $(ECO_SLICE_DIR)/logs/gds.log"
	@$(PYTHON_EXE) flow/lib/stream_gds.py --def $(ECO_SLICE_DIR)/6_final.def --top wcb_slice --out $@ \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS_wcb_slice)) \
	  $(addprefix --gds ,$(GDS_CELLS_wcb_slice)) --allow-empty 'fakeregfile_.*' \
	  >$(ECO_SLICE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_SLICE_DIR)/logs/gds.log; exit 1; }
	@rm -f $@.partial

$(ECO_SLICE_DIR)/stamps/views: FORCE
	@flow/stamp.sh $@ $(wildcard flow/lib/*.tcl) flow/wcb_slice/setup.tcl flow/wcb_slice/views.tcl \
	  constraints/wcb_slice.func.sdc

$(ECO_SLICE_DIR)/views/wcb_slice.lef: $(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/stamps/views
	@mkdir -p $(@D) && echo $(MAKE_PID) >$@.partial
	@echo "views wcb_slice_eco: log in $(ECO_SLICE_DIR)/logs/views.log"
	@LEVEL=wcb_slice BUILD_DIR=$(ECO_SLICE_DIR) THREADS=$(THREADS) VIEW_STAGE=6_final \
	  openroad -exit -no_init -threads $(THREADS) flow/wcb_slice/views.tcl >$(ECO_SLICE_DIR)/logs/views.log 2>&1 \
	  || { tail -n 30 $(ECO_SLICE_DIR)/logs/views.log; exit 1; }
	@rm -f $@.partial

# ECO revision's top: the frozen top's database, checked against the ECO
# slice's abstract, and streamed with the ECO slice's GDS. Its wires are
# the base's, so the base's extraction stands for it.
$(ECO_TOP_DIR)/stamps/eco: FORCE
	@flow/stamp.sh $@ flow/lib/platform.tcl eco/top.tcl

$(ECO_TOP_DIR)/6_final.odb: build/wcb/6_final.odb $(ECO_SLICE_DIR)/views/wcb_slice.lef $(ECO_TOP_DIR)/stamps/eco
	@mkdir -p $(ECO_TOP_DIR)/logs
	@mkdir -p $(@D) && echo $(MAKE_PID) >$@.partial
	@echo "eco wcb: log in $(ECO_TOP_DIR)/logs/eco.log"
	@BUILD_DIR=$(ECO_TOP_DIR) BASE_DIR=build/wcb SLICE_LEF=$(ECO_SLICE_DIR)/views/wcb_slice.lef \
	  openroad -exit -no_init -threads $(THREADS) eco/top.tcl >$(ECO_TOP_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_DIR)/logs/eco.log; exit 1; }
	@rm -f $@.partial
	@cp build/wcb/scan_chains.txt build/wcb/6_final.spef $(ECO_TOP_DIR)/
	@grep '^eco top:' $(ECO_TOP_DIR)/logs/eco.log

ECO_GDS_LEFS_wcb := $(GDS_LEFS) $(ECO_SLICE_DIR)/views/wcb_slice.lef
ECO_GDS_CELLS_wcb := $(GDS_CELLS) $(ECO_SLICE_DIR)/6_final.gds

$(ECO_TOP_DIR)/stamps/gds: FORCE
	@flow/stamp.sh $@ -s "lefs=$(ECO_GDS_LEFS_wcb)" -s "cells=$(ECO_GDS_CELLS_wcb)" flow/lib/stream_gds.py

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/stamps/gds $(ECO_SLICE_DIR)/6_final.gds
	@echo "gds wcb_eco: log in $(ECO_TOP_DIR)/logs/gds.log"
	@$(PYTHON_EXE) flow/lib/stream_gds.py --def $(ECO_TOP_DIR)/6_final.def --top wcb --out $@ \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_GDS_LEFS_wcb)) \
	  $(addprefix --gds ,$(ECO_GDS_CELLS_wcb)) --allow-empty 'fakeregfile_.*' \
	  >$(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }

# The edit search on a bad input: with the revisions swapped, the base's
# register reaches more than the patched one, which no reconnection mends.
check-eco-patch-cases: build/wcb_slice/6_final.odb $(ECO_SLICE_DIR)/1_synth.v
	@mkdir -p $(CHECK_DIR)/eco_patch
	@$(call expect_failure,python3 eco/find_patch.py --base $(ECO_SLICE_DIR)/1_synth.v --eco build/wcb_slice/6_final.v \
	  --work $(CHECK_DIR)/eco_patch --tcl $(CHECK_DIR)/eco_patch/edit.tcl,$(CHECK_DIR)/eco_patch/case.log,^FAIL the change is not a removed dependency)

.PHONY: eco-patch eco-edit eco-slice eco-top check-floorplan-eco check-eco-patch-cases
eco-patch: $(ECO_SLICE_DIR)/eco/edit.tcl
eco-edit: $(ECO_SLICE_DIR)/6_1_eco.odb
eco-slice: $(ECO_SLICE_DIR)/6_final.gds $(ECO_SLICE_DIR)/views/wcb_slice.lef
eco-top: $(ECO_TOP_DIR)/6_final.gds

# floorplan, scan and ECO room of the ECO slice, whose floorplan and
# placement are the base's
ECO_STAGE ?= 6_final
check-floorplan-eco:
	LEVEL=wcb_slice BUILD_DIR=build/wcb_slice ROOM_STAGES="3_2_place 6_final ../wcb_slice_eco/$(ECO_STAGE)" \
	  openroad -exit -no_init tests/check_floorplan.tcl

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
.PHONY: check-floorplan check-floorplan-final check-floorplan-cases
check-floorplan: build/wcb_slice/3_2_place.odb
	LEVEL=wcb_slice BUILD_DIR=build/wcb_slice openroad -exit -no_init tests/check_floorplan.tcl

# the same, with the ECO room and its clock leaf measured on the later databases too
check-floorplan-final:
	LEVEL=wcb_slice BUILD_DIR=$(SLICE_DIR) ROOM_STAGES="3_2_place 4_cts $(CHECK_STAGE)" \
	  openroad -exit -no_init tests/check_floorplan.tcl

check-floorplan-cases:
	@mkdir -p $(CHECK_DIR)/floorplan
	@$(call expect_failure,CASE=tests/cases/eco_room_filled.tcl LEVEL=wcb_slice BUILD_DIR=$(SLICE_DIR) \
	  openroad -exit -no_init tests/check_floorplan.tcl,$(CHECK_DIR)/floorplan/case.log,^FAIL ECO room at 3_2_place)

# Rebuild both levels and both revisions to GDS, then sign off the slice,
# the top, their ECO revisions and the own checks. Every part runs, and the target fails if any part failed.
.PHONY: signoff
signoff:
	$(MAKE) gds-wcb_slice views-wcb_slice gds-wcb eco-slice eco-top
	status=0; \
	signoff run signoff/wcb_slice.toml || status=1; \
	signoff run signoff/wcb.toml || status=1; \
	signoff run signoff/wcb_slice_eco.toml || status=1; \
	signoff run signoff/wcb_eco.toml || status=1; \
	$(MAKE) -k checks check-cases || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	exit $$status

# what CI runs on every landing
.PHONY: ci
ci:
	signoff run signoff/wcb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	signoff run signoff/wcb_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_wcb_slice
	$(MAKE) check-four-state check-four-state-cases
	$(MAKE) place-wcb_slice synth-wcb
	$(MAKE) check-floorplan
	signoff run signoff/wcb_slice.toml --early build/wcb_slice/3_2_place.odb --out build/signoff/ci_early_wcb_slice
	signoff run signoff/wcb.toml --early build/wcb/1_synth.v --out build/signoff/ci_early_wcb

# Own checks that sign-off does not make: scan shift, four-state reset,
# targets and flat timing. They read the databases in SLICE_DIR and TOP_DIR
# and keep their work files in CHECK_DIR.
CHECK_DIR ?= build/checks
SLICE_DIR ?= build/wcb_slice
TOP_DIR ?= build/wcb
CHECK_STAGE ?= 6_final
SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SLICE_SPEF ?= $(SLICE_DIR)/6_final.spef
TOP_SPEF ?= $(TOP_DIR)/6_final.spef

# Run a check on a bad input: it must fail, and print the given line
define expect_failure
$(1) 2>&1 | tee $(2); status=$${PIPESTATUS[0]}; \
if [ $$status -ne 0 ] && grep -q -E '$(3)' $(2); then echo "case: the check failed with '$(3)', as it must"; \
else echo "case: the check did not fail with '$(3)'"; exit 1; fi
endef

.PHONY: checks checks-eco check-cases check-scan-wcb_slice check-scan-wcb check-scan-cases check-four-state \
  check-four-state-cases check-targets-wcb_slice check-targets-wcb check-targets-cases check-flat-timing \
  check-flat-timing-cases check-eco-cells check-eco-cells-cases
checks: check-scan-wcb_slice check-scan-wcb check-four-state check-targets-wcb_slice check-targets-wcb \
  check-flat-timing check-floorplan-final
# the own checks on the ECO revision's databases
checks-eco:
	$(MAKE) -k check-eco-cells check-floorplan-eco check-scan-wcb_slice check-scan-wcb check-targets-wcb_slice \
	  check-targets-wcb check-flat-timing SLICE_DIR=$(ECO_SLICE_DIR) TOP_DIR=$(ECO_TOP_DIR) CHECK_DIR=build/checks_eco

check-cases: check-scan-cases check-four-state-cases check-targets-cases check-flat-timing-cases \
  check-floorplan-cases check-eco-cells-cases check-eco-patch-cases

# scan shift through every chain, from netlists written out of the databases
check-scan-wcb_slice:
	@mkdir -p $(CHECK_DIR)/scan_wcb_slice
	DB=$(SLICE_DIR)/$(CHECK_STAGE).odb NETLIST=$(CHECK_DIR)/scan_wcb_slice/wcb_slice.v \
	  openroad -exit -no_init tests/write_netlist.tcl
	tclsh tests/scan_shift.tcl -level wcb_slice -chains $(SLICE_DIR)/scan_chains.txt \
	  -work $(CHECK_DIR)/scan_wcb_slice $(CHECK_DIR)/scan_wcb_slice/wcb_slice.v

check-scan-wcb:
	@mkdir -p $(CHECK_DIR)/scan_wcb
	DB=$(SLICE_DIR)/$(CHECK_STAGE).odb NETLIST=$(CHECK_DIR)/scan_wcb/wcb_slice.v \
	  openroad -exit -no_init tests/write_netlist.tcl
	DB=$(TOP_DIR)/$(CHECK_STAGE).odb NETLIST=$(CHECK_DIR)/scan_wcb/wcb.v \
	  openroad -exit -no_init tests/write_netlist.tcl
	tclsh tests/scan_shift.tcl -level wcb -chains $(TOP_DIR)/scan_chains.txt \
	  -slice_chains $(SLICE_DIR)/scan_chains.txt -work $(CHECK_DIR)/scan_wcb \
	  $(CHECK_DIR)/scan_wcb/wcb.v $(CHECK_DIR)/scan_wcb/wcb_slice.v

check-scan-cases:
	@for name in swap break; do mkdir -p $(CHECK_DIR)/scan_$$name; done
	CASE=tests/cases/scan_shift_swap.tcl DB=$(SLICE_DIR)/$(CHECK_STAGE).odb \
	  NETLIST=$(CHECK_DIR)/scan_swap/wcb_slice.v openroad -exit -no_init tests/write_netlist.tcl
	@$(call expect_failure,tclsh tests/scan_shift.tcl -level wcb_slice -chains $(SLICE_DIR)/scan_chains.txt \
	  -work $(CHECK_DIR)/scan_swap $(CHECK_DIR)/scan_swap/wcb_slice.v,$(CHECK_DIR)/scan_swap/case.log,^FAIL chain 0:)
	CASE=tests/cases/scan_shift_break.tcl DB=$(SLICE_DIR)/$(CHECK_STAGE).odb \
	  NETLIST=$(CHECK_DIR)/scan_break/wcb_slice.v openroad -exit -no_init tests/write_netlist.tcl
	@$(call expect_failure,tclsh tests/scan_shift.tcl -level wcb_slice -chains $(SLICE_DIR)/scan_chains.txt \
	  -work $(CHECK_DIR)/scan_break $(CHECK_DIR)/scan_break/wcb_slice.v,$(CHECK_DIR)/scan_break/case.log,^FAIL chain 2:)

# four-state simulation of the top's RTL after reset, with the store latency
check-four-state:
	tclsh tests/four_state.tcl -work $(CHECK_DIR)/four_state

check-four-state-cases:
	@mkdir -p $(CHECK_DIR)/four_state_reset $(CHECK_DIR)/four_state_latency
	@$(call expect_failure,tclsh tests/four_state.tcl -work $(CHECK_DIR)/four_state_reset \
	  -case tests/cases/four_state_reset.sed,$(CHECK_DIR)/four_state_reset/case.log,^FAIL vst_ready X or Z)
	@$(call expect_failure,tclsh tests/four_state.tcl -work $(CHECK_DIR)/four_state_latency \
	  -case tests/cases/four_state_latency.sed,$(CHECK_DIR)/four_state_latency/case.log,^FAIL store latency)

# targets that sign-off does not measure, on a clock tree or later stage
check-targets-wcb_slice:
	LEVEL=wcb_slice BUILD_DIR=$(SLICE_DIR) STAGE=$(CHECK_STAGE) openroad -exit -no_init tests/check_targets.tcl

check-targets-wcb:
	LEVEL=wcb BUILD_DIR=$(TOP_DIR) STAGE=$(CHECK_STAGE) SLICE_VIEWS=$(SLICE_DIR)/views \
	  openroad -exit -no_init tests/check_targets.tcl

check-targets-cases:
	@mkdir -p $(CHECK_DIR)/targets
	@$(call expect_failure,CASE=tests/cases/check_targets_bad.tcl LEVEL=wcb_slice BUILD_DIR=$(SLICE_DIR) \
	  STAGE=$(CHECK_STAGE) openroad -exit -no_init tests/check_targets.tcl,$(CHECK_DIR)/targets/case.log,^FAIL SLVT)

# flat timing of the top with its eight slices, at each corner
check-flat-timing:
	@mkdir -p $(CHECK_DIR)/flat_timing
	status=0; for corner in slow fast; do \
	  CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	    SLICE_SPEF=$(SLICE_SPEF) BUILD_DIR=$(CHECK_DIR)/flat_timing sta -exit tests/flat_timing.tcl || status=1; \
	done; exit $$status

check-flat-timing-cases:
	@mkdir -p $(CHECK_DIR)/flat_timing
	@$(call expect_failure,CORNER=slow TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	  TOP_SPEF=$(CHECK_DIR)/flat_timing/missing.spef SLICE_SPEF=$(SLICE_SPEF) BUILD_DIR=$(CHECK_DIR)/flat_timing \
	  sta -exit tests/flat_timing.tcl,$(CHECK_DIR)/flat_timing/missing.log,^FAIL .*missing.spef is missing)
	@$(call expect_failure,CORNER=slow TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	  TOP_SPEF=$(SLICE_SPEF) SLICE_SPEF=$(SLICE_SPEF) BUILD_DIR=$(CHECK_DIR)/flat_timing \
	  sta -exit tests/flat_timing.tcl,$(CHECK_DIR)/flat_timing/unannotated.log,^FAIL unannotated drivers)

# cells that the ECO adds, moves or resizes in the slice, from the frozen check
# of its sign-off run: at most 400
ECO_REPORT ?= build/signoff/wcb_slice_eco/report.json
check-eco-cells:
	python3 eco/count_cells.py $(ECO_REPORT)

check-eco-cells-cases:
	@mkdir -p $(CHECK_DIR)/eco_cells
	@$(call expect_failure,python3 eco/count_cells.py tests/cases/eco_count_over.json,$(CHECK_DIR)/eco_cells/case.log,^FAIL ECO cells: 405)

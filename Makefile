SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BLOCK ?= zcull_tile
BLOCKS := zcull_tile zcull

include tools/tools.mk
include tools/checks.mk

B := build/$(BLOCK)

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT

cell_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export SLOW_LIBS := $(strip $(call cell_libs,SS))
export FAST_LIBS := $(strip $(call cell_libs,FF))
export TYPICAL_LIBS := $(strip $(call cell_libs,TT))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The SRAM's energies are taken out of the run-time copy of its Liberty, see the script.
SRAM := fakeregfile_64x64
SRAM_LIB := build/lib/$(SRAM).lib

# blocks
zcull_tile_RTL = $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv)
zcull_tile_BLACKBOXES :=
zcull_tile_MACRO_LEFS :=
zcull_tile_MACRO_LIBS :=
zcull_tile_DONT_TOUCH := *u_icg

TILE_VIEWS := build/zcull_tile/views
zcull_RTL = $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv) rtl/tile/zcull_tile.sv
zcull_BLACKBOXES := zcull_tile
zcull_MACRO_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(wildcard $(TILE_VIEWS)/zcull_tile.lef)
zcull_MACRO_LIBS = $(SRAM_LIB) $(wildcard $(TILE_VIEWS)/zcull_tile_slow.lib)
# Each corner reads the tile's view of that corner: the slow view at the fast corner would
# lend the top's hold paths the slow clock-to-output. The SRAM has one typical view.
zcull_FAST_MACRO_LIBS = $(SRAM_LIB) $(wildcard $(TILE_VIEWS)/zcull_tile_fast.lib)
zcull_TYPICAL_MACRO_LIBS = $(SRAM_LIB) $(wildcard $(TILE_VIEWS)/zcull_tile_typical.lib)
zcull_DONT_TOUCH := *u_icg *u_test_mode_buf *u_bist_active_buf *u_reset_bypass

ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS))
endif

RTL = $($(BLOCK)_RTL)
export MACRO_LEFS = $(strip $($(BLOCK)_MACRO_LEFS))
export MACRO_LIBS = $(strip $($(BLOCK)_MACRO_LIBS))
export SLOW_MACRO_LIBS = $(MACRO_LIBS)
export FAST_MACRO_LIBS = $(strip $($(BLOCK)_FAST_MACRO_LIBS))
export TYPICAL_MACRO_LIBS = $(strip $($(BLOCK)_TYPICAL_MACRO_LIBS))

# The flow's constraints come from constraints/, or from a scratch file in the build
# folder while constraints/ has none for the block.
SDC := $(firstword $(wildcard constraints/$(BLOCK)/flow.sdc) $(B)/scratch/flow.sdc)
SDC_ALL = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))

export BLOCK
export BUILD_DIR := $(B)
export FLOW_DIR := flow
export PLATFORM_DIR
export THREADS
export PNR_HOOKS
export SDC_FILE := $(SDC)
export SDC_READ_DIRS := /opt/signoff

# synthesis settings
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* *_SL
SYNTH_EFFORT := high

# Content stamps: a stage reruns when the hash of its inputs and settings changes, not
# when a date does. The stamp file is rewritten only when the hash differs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: help
help:
	@echo "make synth|floorplan|scan|place|ir|cts|route|eco|final|views BLOCK=$(subst $() ,|,$(BLOCKS))"
	@echo "make check|early BLOCK=..., make model, make bench, make ci"

# libraries
$(SRAM_LIB): $(LIB_DIR)/$(SRAM).lib scripts/sram_liberty.py
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py $< $@

# synthesis
$(B)/synth/inputs.sha: $(RTL) $(SDC_ALL) $(MACRO_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(VTS) $($(BLOCK)_BLACKBOXES) $($(BLOCK)_DONT_TOUCH))

$(B)/synth/$(BLOCK).v: $(B)/synth/inputs.sha
	@mkdir -p $(@D)/reports
	SYNTH_TOP=$(BLOCK) SYNTH_OUT=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_FILES="$(RTL)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$($(BLOCK)_BLACKBOXES)" SYNTH_DONT_TOUCH="$($(BLOCK)_DONT_TOUCH)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: synth
synth: $(B)/synth/$(BLOCK).v

# layout stages, each from the database of the one before
PNR_COMMON = flow/common/open.tcl flow/$(BLOCK)/setup.tcl $(PNR_HOOKS) tools/tools.mk $(SDC_ALL) $(MACRO_LEFS) \
  $(sort $(MACRO_LIBS) $(FAST_MACRO_LIBS) $(TYPICAL_MACRO_LIBS))
floorplan_INPUTS = $(B)/synth/$(BLOCK).v flow/common/floorplan.tcl flow/common/pins.tcl flow/$(BLOCK)/floorplan.tcl \
  flow/common/bumps.tcl $(wildcard flow/$(BLOCK)/macros.tcl)
scan_INPUTS = $(B)/floorplan/$(BLOCK).odb flow/common/scan.tcl
place_INPUTS = $(B)/scan/$(BLOCK).odb flow/common/place.tcl flow/common/scan_chains.tcl flow/common/reports.tcl \
  $(wildcard flow/$(BLOCK)/scan_chains.tcl)
cts_INPUTS = $(B)/place/$(BLOCK).odb flow/common/cts.tcl flow/$(BLOCK)/clock.tcl flow/common/reports.tcl
route_INPUTS = $(B)/cts/$(BLOCK).odb flow/common/route.tcl flow/common/reports.tcl
eco_INPUTS = $(B)/route/$(BLOCK).odb flow/common/eco.tcl flow/common/extract.tcl scripts/extract_def.tcl \
  flow/$(BLOCK)/clock.tcl flow/common/reports.tcl
# The top repairs its timing on the extracted routes in an ECO stage ahead of the final one.
zcull_tile_FINAL_FROM := route
zcull_FINAL_FROM := eco
export FINAL_FROM := $($(BLOCK)_FINAL_FROM)
final_INPUTS = $(B)/$(FINAL_FROM)/$(BLOCK).odb flow/common/final.tcl flow/common/extract.tcl scripts/extract_def.tcl \
  flow/common/reports.tcl
PNR_STAGES := floorplan scan place cts route eco final

export NETLIST := $(B)/synth/$(BLOCK).v

define pnr_stage
$(B)/$(1)/inputs.sha: $$($(1)_INPUTS) $$(PNR_COMMON) FORCE
	$$(call stamp,$$(PNR) $$(VTS) $$(MACRO_LEFS) $$(MACRO_LIBS) $$(FAST_MACRO_LIBS) $$(TYPICAL_MACRO_LIBS))

$(B)/$(1)/$(BLOCK).odb: $(B)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	$$(PNR) $(FLOW_DIR)/common/$(1).tcl 2>&1 | tee $$(@D)/$(1).log

.PHONY: $(1)
$(1): $(B)/$(1)/$(BLOCK).odb
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# GDS of the final layout, with the cells' own layouts
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
zcull_MACRO_GDS = $(wildcard build/zcull_tile/final/zcull_tile.gds)

$(B)/final/$(BLOCK).gds: $(B)/final/$(BLOCK).odb scripts/def_to_gds.py
	python3 scripts/def_to_gds.py $(KLAYOUT_TECH) $(BLOCK) $(B)/final/$(BLOCK).def $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $($(BLOCK)_MACRO_GDS) --allow-empty 'fake.*'

final: $(B)/final/$(BLOCK).gds

# timing views and abstract of the final layout, one corner a session, from constraints
# without drivers, uncertainty or derates, which the parent applies
VIEW_CORNERS := slow typical fast
# The top's views constraints stand apart, because every file in a block's constraints folder
# is an input of its flow.
zcull_tile_VIEWS_SDC := constraints/zcull_tile/views.sdc
zcull_VIEWS_SDC := constraints/views/zcull.sdc
export VIEWS_SDC := $($(BLOCK)_VIEWS_SDC)

$(B)/views/$(BLOCK)_%.lib: $(B)/final/$(BLOCK).odb $(B)/final/$(BLOCK).spef flow/common/views.tcl $(VIEWS_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR) $(FLOW_DIR)/common/views.tcl 2>&1 | tee $(@D)/$*.log

$(B)/views/$(BLOCK).lef: $(B)/views/$(BLOCK)_slow.lib

$(B)/final/$(BLOCK).spef: $(B)/final/$(BLOCK).odb

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(BLOCK)_$(corner).lib) $(B)/views/$(BLOCK).lef

# static IR drop on the placed design
$(B)/place/ir/inputs.sha: $(B)/place/$(BLOCK).odb flow/common/ir.tcl flow/common/bumps.tcl $(PNR_COMMON) FORCE
	$(call stamp,$(PNR))

$(B)/place/ir/ir.rpt: $(B)/place/ir/inputs.sha
	@mkdir -p $(@D)
	$(PNR) $(FLOW_DIR)/common/ir.tcl 2>&1 | tee $(@D)/ir.log

.PHONY: ir
ir: $(B)/place/ir/ir.rpt

# floorplan and threshold checks on the placed design
.PHONY: check
check: $(B)/place/$(BLOCK).odb
	openroad -no_splash -exit scripts/check_floorplan.tcl
	python3 scripts/check_vt.py $(B)/place/$(BLOCK).def

# sign-off of constraints and taps, on the placed design
EARLY = $(B)/place/$(BLOCK).def

$(B)/place/$(BLOCK).def: $(B)/place/$(BLOCK).odb

.PHONY: early
early: $(EARLY)
	signoff run signoff/$(BLOCK).toml --early $(EARLY) --out build/signoff/$(BLOCK).early

# model checks of the record path, outside CI
.PHONY: model
model:
	$(MAKE) -C model BUILD=$(abspath build)

# testbench on the RTL
SEED ?= 1
BENCH_ARGS ?=
BENCH_FILES = $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv) \
  $(wildcard models/*.sv) tb/zcull_ref.sv $(filter-out tb/zcull_ref.sv,$(wildcard tb/*.sv))

# the kit's cell models, for the cells that the wrappers in rtl/lib instantiate
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench
bench:
	@mkdir -p build/bench
	$(call simulate,$(BENCH_FILES),$(CELL_MODELS),zcull_tb,$(SEED),$(BENCH_ARGS)) 2>&1 | tee build/bench/bench.log

# Continuous integration: each level through detailed routing, with its checks. The tile
# also goes to its views, which the top's synthesis reads.
.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: clean
clean:
	rm -rf $(B)

# Every level from a clean checkout to GDS, then the sign-off command and the own checks.
# A release run passes SIGNOFF_ARGS=--release, which compares its figures with the record.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) BLOCK=zcull_tile final views
	signoff run signoff/zcull_tile.toml $(SIGNOFF_ARGS)
	$(MAKE) BLOCK=zcull_tile equiv scan-sim views-check handoff-sdc
	$(MAKE) BLOCK=zcull final
	signoff run signoff/zcull.toml $(SIGNOFF_ARGS)
	$(MAKE) BLOCK=zcull equiv scan-sim views views-check handoff-sdc
	$(MAKE) xprop bist-sim targets flat-timing stuck-at tile-reset

# hand-off views of both levels in one folder, with their digests
HANDOFF := build/handoff
.PHONY: handoff
handoff:
	$(MAKE) BLOCK=zcull_tile final views handoff-sdc
	$(MAKE) BLOCK=zcull final views handoff-sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/zcull/constraints $(HANDOFF)/zcull_tile/constraints $(HANDOFF)/doc
	cp build/zcull/final/zcull.gds build/zcull/final/zcull.v build/zcull/final/zcull.spef \
	  build/zcull/views/*.lef build/zcull/views/*.lib $(HANDOFF)/zcull
	cp build/zcull/handoff_sdc/zcull_*.sdc $(HANDOFF)/zcull/constraints
	cp -r constraints/zcull $(HANDOFF)/zcull/constraints/source
	cp build/zcull_tile/final/zcull_tile.gds build/zcull_tile/final/zcull_tile.v \
	  build/zcull_tile/final/zcull_tile.spef build/zcull_tile/views/*.lef build/zcull_tile/views/*.lib $(HANDOFF)/zcull_tile
	cp build/zcull_tile/handoff_sdc/zcull_tile_*.sdc $(HANDOFF)/zcull_tile/constraints
	cp -r constraints/zcull_tile $(HANDOFF)/zcull_tile/constraints/source
	cp doc/scan_chains.rst doc/bist_instructions.rst doc/integration.rst doc/interface.rst $(HANDOFF)/doc
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# a level's views timed against its netlist at every corner, and the top's fed bad views
.PHONY: views-check views-test
VIEWS_CHECK_LIBS = SLOW_MACRO_LIBS="$(strip $($(BLOCK)_MACRO_LIBS))" \
  TYPICAL_MACRO_LIBS="$(strip $($(BLOCK)_TYPICAL_MACRO_LIBS))" FAST_MACRO_LIBS="$(strip $($(BLOCK)_FAST_MACRO_LIBS))"
zcull_VIEWS_CHECK := --out build/checks/views
# the tile's views constraints set its clock alone and hold no port
zcull_tile_VIEWS_CHECK := --out build/checks/views_tile --clocks clk:690 --cases
views-check:
	$(VIEWS_CHECK_LIBS) python3 scripts/check_views.py --block $(BLOCK) \
	  --netlist $(B)/final/$(BLOCK).v --spef $(B)/final/$(BLOCK).spef --views $(B)/views \
	  --sdc $(VIEWS_SDC) $($(BLOCK)_VIEWS_CHECK) --jobs 6 --threads 2
views-test: BLOCK = zcull
views-test:
	$(VIEWS_CHECK_LIBS) python3 tests/views/bad_input.py --threads 2

# each mode's constraints resolved for the hand-off at every corner, timed against their
# sources, and fed bad files
.PHONY: handoff-sdc handoff-sdc-test
HANDOFF_SDC_JOBS ?= 6
handoff-sdc:
	python3 scripts/handoff_sdc.py --block $(BLOCK) --jobs $(HANDOFF_SDC_JOBS) --threads 2
handoff-sdc-test:
	python3 tests/handoff_sdc/bad_input.py --threads 2

# targets that the sign-off command does not measure, on the final layouts of both levels
.PHONY: targets targets-test
targets:
	python3 scripts/check_targets.py --tile build/zcull_tile/final/zcull_tile.def \
	  --top build/zcull/final/zcull.def --chains build/zcull/place/reports/chains.rpt
targets-test:
	python3 tests/targets/run.py

# stuck-at fault coverage of both final netlists in the scan capture model, and the engine and
# the script fed known and bad inputs
STUCK_AT_ENGINE := build/stuck_at/engine
$(STUCK_AT_ENGINE): scripts/stuck_at/engine.cpp
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -o $@ $<
.PHONY: stuck-at stuck-at-test
stuck-at: $(STUCK_AT_ENGINE)
	python3 scripts/stuck_at.py --engine $(STUCK_AT_ENGINE) --out build/checks/stuck_at
stuck-at-test: $(STUCK_AT_ENGINE)
	python3 tests/stuck_at/engine_test.py --build build/stuck_at/test
	python3 tests/stuck_at/bad_input.py --engine $(STUCK_AT_ENGINE)

# Flat timing of the top with its tiles as netlists, from both levels' sign-off outputs, under
# the top's resolved hand-off constraints (make handoff-sdc BLOCK=zcull): read flat, the project's
# own files would count the tiles' registers towards the mean clock arrival and take another
# reference for the port budgets than the top's sign-off does.
FLAT_JOBS ?= 4
.PHONY: flat-timing flat-timing-test
flat-timing: $(SRAM_LIB)
	python3 scripts/flat_timing.py --resolved build/zcull/handoff_sdc --out build/flat_timing \
	  --jobs $(FLAT_JOBS) --threads 2
# FLAT_TEST_ARGS=--session adds the cases that run a timing session each
FLAT_TEST_ARGS ?=
flat-timing-test:
	python3 tests/flat/bad_input.py --resolved build/zcull/handoff_sdc $(FLAT_TEST_ARGS)

# the X, scan shift and equivalence checks on bad inputs, where each must fail
.PHONY: checks-test
checks-test:
	python3 tests/checks/bad_inputs.py $(CHECKS_TEST_ARGS)

# the scan chain table of the hand-off, from the placement reports
.PHONY: chain-table
chain-table:
	python3 scripts/chain_table.py -o doc/scan_chains.rst

# The layout pictures of the README, drawn from a level's final DEF, or another stage's.
PICTURE_STAGE ?= final
.PHONY: picture
picture: $(B)/$(PICTURE_STAGE)/$(BLOCK).def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	PICTURE_DEF=$< PICTURE_OUT=$(CURDIR)/doc/images/$(BLOCK).png PICTURE_WIDTH=480 \
	openroad -no_init -exit scripts/layout_picture.tcl

# Implementation flow of fcls_chip
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# runs repeat exactly only at one thread count: every run of the flow uses 8, and detailed routing, which
# is most of the run and runs alone, 12
THREADS ?= 8
ROUTE_THREADS ?= 12
OUT ?= build/flow
RTL_FILES ?= rtl/fcls_pkg.sv $(filter-out rtl/fcls_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export THREADS ROUTE_THREADS RTL_FILES
export FLOW_OUT := $(OUT)
export FLOW_SDC ?= constraints/func.sdc
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/config.tcl flow/setup.tcl
SDC_FILES := $(sort $(wildcard constraints/*.sdc) $(FLOW_SDC))

# A stage is redone when the hash of its inputs or of these settings changes (the thread count is left
# out, so that it can change without a rebuild).
SETTINGS := pdk=$(PDK_ROOT) sdc=$(FLOW_SDC) $(shell yosys -V) openroad=$(shell openroad -version 2>/dev/null)
export STAMP_SETTINGS := $(SETTINGS)

.PHONY: all synth floorplan pads macros grid place_global scan place image cts route_global route_detail route eco size final views signoff check-floorplan \
  check-floorplan-fault check-resets check-resets-fault ci-flow unit ci clean FORCE
all: place image

# stamp of a stage: $(1) stage, $(2) inputs
define stamp
$(OUT)/$(1).sha256: $(2) FORCE
	@flow/stamp.sh $$@ $(2)
endef

# synthesis
$(eval $(call stamp,1_synth,$(RTL_FILES) flow/synth.tcl flow/config.tcl))
$(OUT)/1_synth.v: $(OUT)/1_synth.sha256
	yosys -c flow/synth.tcl > $(OUT)/1_synth.log 2>&1 || { tail -20 $(OUT)/1_synth.log; exit 1; }
	cat $(OUT)/1_synth_cells.txt
synth: $(OUT)/1_synth.v

# floorplan: die, core, pad ring, macros, power grid
$(eval $(call stamp,2_1_floorplan,$(OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)))
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/2_1_floorplan.log
floorplan: $(OUT)/2_1_floorplan.odb

$(eval $(call stamp,2_2_pads,$(OUT)/2_1_floorplan.odb flow/pads.tcl $(FLOW_COMMON)))
$(OUT)/2_2_pads.odb: $(OUT)/2_2_pads.sha256
	$(OPENROAD) flow/pads.tcl 2>&1 | tee $(OUT)/2_2_pads.log
pads: $(OUT)/2_2_pads.odb

$(eval $(call stamp,2_3_macros,$(OUT)/2_2_pads.odb flow/macros.tcl $(FLOW_COMMON)))
$(OUT)/2_3_macros.odb: $(OUT)/2_3_macros.sha256
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(OUT)/2_3_macros.log
macros: $(OUT)/2_3_macros.odb

$(eval $(call stamp,2_4_grid,$(OUT)/2_3_macros.odb flow/grid.tcl $(FLOW_COMMON)))
$(OUT)/2_4_grid.odb: $(OUT)/2_4_grid.sha256
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(OUT)/2_4_grid.log
grid: $(OUT)/2_4_grid.odb

# placement
$(eval $(call stamp,3_1_place_global,$(OUT)/2_4_grid.odb flow/place_global.tcl flow/antenna.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/3_1_place_global.odb: $(OUT)/3_1_place_global.sha256
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(OUT)/3_1_place_global.log
place_global: $(OUT)/3_1_place_global.odb

PLACE_FROM := 3_2_scan

$(eval $(call stamp,3_2_scan,$(OUT)/3_1_place_global.odb flow/scan.tcl $(FLOW_COMMON)))
$(OUT)/3_2_scan.odb: $(OUT)/3_2_scan.sha256
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(OUT)/3_2_scan.log
scan: $(OUT)/3_2_scan.odb

$(eval $(call stamp,4_place,$(OUT)/$(PLACE_FROM).odb flow/place.tcl flow/fanout_trees.tcl flow/rebuffer_chains.tcl flow/spares.tcl flow/tie_cells.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/4_place.odb: $(OUT)/4_place.sha256
	PLACE_FROM=$(PLACE_FROM) $(OPENROAD) flow/place.tcl 2>&1 | tee $(OUT)/4_place.log
place: $(OUT)/4_place.odb

$(eval $(call stamp,4_place_image,$(OUT)/4_place.odb flow/image.tcl flow/image.py $(FLOW_COMMON)))
$(OUT)/4_place.png: $(OUT)/4_place_image.sha256
	$(OPENROAD) flow/image.tcl > $(OUT)/4_place_image.log 2>&1 || { tail -20 $(OUT)/4_place_image.log; exit 1; }
	klayout -zz -rd def_file=$(OUT)/4_place.def -rd png_file=$@ -r flow/image.py >> $(OUT)/4_place_image.log 2>&1
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is over 200 kB"; exit 1; }
image: $(OUT)/4_place.png

# clock trees
$(eval $(call stamp,5_1_cts,$(OUT)/4_place.odb flow/cts.tcl flow/rebuffer_chains.tcl flow/clock_fixes.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/5_1_cts.odb: $(OUT)/5_1_cts.sha256
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(OUT)/5_1_cts.log
cts: $(OUT)/5_1_cts.odb

# routing
$(eval $(call stamp,5_2_route_global,$(OUT)/5_1_cts.odb flow/route_global.tcl flow/bank_nets.tcl flow/antenna.tcl flow/rebuffer_chains.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/5_2_route_global.odb: $(OUT)/5_2_route_global.sha256
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(OUT)/5_2_route_global.log
route_global: $(OUT)/5_2_route_global.odb

$(eval $(call stamp,5_3_route_detail,$(OUT)/5_2_route_global.odb flow/route_detail.tcl flow/antenna.tcl flow/sram_diode_pins.tcl $(FLOW_COMMON)))
$(OUT)/5_3_route_detail.odb: $(OUT)/5_3_route_detail.sha256
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(OUT)/5_3_route_detail.log
route_detail: $(OUT)/5_3_route_detail.odb

# antenna repair on the detailed routes, in a stage of its own so that a change to it keeps the routes
$(eval $(call stamp,5_3_route,$(OUT)/5_3_route_detail.odb flow/route_antenna.tcl flow/antenna.tcl flow/antenna_rounds.tcl $(FLOW_COMMON)))
$(OUT)/5_3_route.odb: $(OUT)/5_3_route.sha256
	$(OPENROAD) flow/route_antenna.tcl 2>&1 | tee $(OUT)/5_3_route.log
route: $(OUT)/5_3_route.odb

# Timing and electrical repair on the routed database, with the changed nets routed again, and antenna
# repair; the final stage takes its database
$(eval $(call stamp,5_4_eco,$(OUT)/5_3_route.odb flow/eco.tcl flow/antenna.tcl flow/antenna_rounds.tcl flow/sram_diode_pins.tcl flow/corner_spef.tcl flow/clock_fixes.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/5_4_eco.odb: $(OUT)/5_4_eco.sha256
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(OUT)/5_4_eco.log
eco: $(OUT)/5_4_eco.odb

# sizing in place of the cells that still miss, their nets routed again
$(eval $(call stamp,5_5_size,$(OUT)/5_4_eco.odb flow/eco_size.tcl flow/antenna.tcl flow/antenna_rounds.tcl flow/corner_spef.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/5_5_size.odb: $(OUT)/5_5_size.sha256
	$(OPENROAD) flow/eco_size.tcl 2>&1 | tee $(OUT)/5_5_size.log
size: $(OUT)/5_5_size.odb

# final database, netlist, DEF and parasitics
$(eval $(call stamp,6_final,$(OUT)/5_5_size.odb flow/final.tcl flow/corner_spef.tcl $(SDC_FILES) $(FLOW_COMMON)))
$(OUT)/6_final.odb: $(OUT)/6_final.sha256
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(OUT)/6_final.log
final: $(OUT)/6_final.odb
$(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final.spef: $(OUT)/6_final.odb

# hand-off views: parasitics at sign-off's three corners, timing models at the slow and fast ones, abstract,
# netlists, DEF and constraints by mode, each step in a session of its own
VIEW_CORNERS := slow typ fast
VIEW_MODEL_CORNERS := slow fast
VIEW_MODES := func scan bist
# $(1) step, $(2) VIEW_CORNER or VIEW_MODE, $(3) its values
define view_steps
for value in $(3); do log=$(OUT)/views_$(1)_$$value.log; \
  VIEW_STEP=$(1) $(2)=$$value $(OPENROAD) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; done
endef
views: $(OUT)/6_final.odb
	rm -rf $(OUT)/views
	mkdir -p $(OUT)/views
	$(call view_steps,extract,VIEW_CORNER,$(VIEW_CORNERS))
	$(call view_steps,model,VIEW_CORNER,$(VIEW_MODEL_CORNERS))
	$(call view_steps,sdc,VIEW_MODE,$(VIEW_MODES))
	grep -h "left out" $(OUT)/views_model_slow.log
	cp $(OUT)/6_final.v $(OUT)/views/fcls_chip_layout.v
	cp $(OUT)/6_final.def $(OUT)/views/fcls_chip.def

# Pad list and bonding picture of the final database, both committed in doc/. The list fails on a pad
# placement that breaks the requirements.
PADLIST_OUT := $(OUT)/padlist
.PHONY: padlist padlist-fault handoff
padlist: $(OUT)/6_final.odb
	mkdir -p $(PADLIST_OUT)
	status=0; PADLIST_DB=$< BONDPAD_UM=$(BONDPAD_UM) BONDPAD_EXIT_UM=$(BONDPAD_EXIT_UM) PADLIST_TSV=$(PADLIST_OUT)/padlist.tsv \
	  PADLIST_RST=$(PADLIST_OUT)/padlist.rst $(OPENROAD) flow/padlist.tcl > $(PADLIST_OUT)/padlist.log 2>&1 || status=1; \
	grep "^\(PASS\|FAIL\) \|^padlist:" $(PADLIST_OUT)/padlist.log || tail -20 $(PADLIST_OUT)/padlist.log; exit $$status
	cp $(PADLIST_OUT)/padlist.rst doc/padlist.rst
	klayout -zz -rd tsv_file=$(PADLIST_OUT)/padlist.tsv -rd png_file=doc/bonding.png -r flow/padpicture.py
	@test $$(stat -c %s doc/bonding.png) -lt 150000 || { echo "doc/bonding.png is over 150 kB"; exit 1; }

# Two copies of the database with pads swapped must fail: two neighbouring readout pads out of the flex
# order, and a readout pad traded with the core clock pad.
# $(1) name of the copy, $(2) the two pads, $(3) rules that must fail
define padlist_fault
PADLIST_DB=$< PADLIST_SWAP="$(2)" PADLIST_FAULT_DB=$(PADLIST_OUT)/fault_$(1).odb $(OPENROAD) flow/padlist_swap.tcl \
  > $(PADLIST_OUT)/fault_$(1).log 2>&1 || { tail -20 $(PADLIST_OUT)/fault_$(1).log; exit 1; }
if PADLIST_DB=$(PADLIST_OUT)/fault_$(1).odb BONDPAD_UM=$(BONDPAD_UM) BONDPAD_EXIT_UM=$(BONDPAD_EXIT_UM) PADLIST_TSV=$(PADLIST_OUT)/fault_$(1).tsv \
    PADLIST_RST=$(PADLIST_OUT)/fault_$(1).rst $(OPENROAD) flow/padlist.tcl > $(PADLIST_OUT)/fault_$(1)_check.log 2>&1; then \
  echo "padlist passed with $(2) swapped"; exit 1; fi
for rule in $(3); do grep "^FAIL $$rule:" $(PADLIST_OUT)/fault_$(1)_check.log || \
  { tail -20 $(PADLIST_OUT)/fault_$(1)_check.log; echo "no FAIL $$rule"; exit 1; }; done
endef
padlist-fault: $(OUT)/6_final.odb
	mkdir -p $(PADLIST_OUT)
	$(call padlist_fault,flex,u_pad_w_02_rx0_data_0 u_pad_w_03_rx0_data_1,readout_west)
	$(call padlist_fault,clock,u_pad_w_02_rx0_data_0 u_pad_n_00_clk_core,readout_west clocks_test_north)
	rm -f $(PADLIST_OUT)/fault_*.odb

# Hand-off folder: GDS, views, the whole sign-off report, scan shift and memory BIST logs of the final
# netlist, and the documents. It gathers what make views, make signoff and make gls made and fails when a
# piece is missing or not of the final database.
HANDOFF := build/handoff
HANDOFF_VIEWS := fcls_chip.lef fcls_chip_slow.lib fcls_chip_fast.lib fcls_chip_slow.spef fcls_chip_typ.spef \
  fcls_chip_fast.spef fcls_chip.v fcls_chip_layout.v fcls_chip.def fcls_chip_func.sdc fcls_chip_scan.sdc \
  fcls_chip_bist.sdc
handoff: padlist
	flow/handoff.sh $(OUT) $(GLS_OUT) $(SIGNOFF_OUT) $(HANDOFF) $(HANDOFF_VIEWS)

# floorplan and scan targets of the placed design
# On a later stage than placement, the placed utilization is read from the placement stage's summary.
CHECK_STAGE ?= 4_place
CHECK_PLACED := $(if $(filter-out 4_place,$(CHECK_STAGE)),$(OUT)/4_place_summary.txt)
check-floorplan: $(OUT)/$(CHECK_STAGE).odb
	PLACED_SUMMARY=$(CHECK_PLACED) CHECK_DB=$(OUT)/$(CHECK_STAGE).odb $(OPENROAD) flow/check_floorplan.tcl

# the same check on a copy with one macro turned R180, the south receivers away from their corridor, a
# signal wire on TopMetal1 and two north pads swapped must fail on each
check-floorplan-fault: $(OUT)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/floorplan_fault.tcl > $(OUT)/fault_floorplan.log 2>&1
	if PLACED_SUMMARY=$(CHECK_PLACED) CHECK_DB=$(OUT)/fault_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl > $(OUT)/fault_check.log 2>&1; then \
	  echo "check-floorplan passed the faulty copy"; exit 1; fi
	grep "FAIL macro_orientation_channels.*R180" $(OUT)/fault_check.log
	grep "FAIL south_corridor" $(OUT)/fault_check.log
	grep "FAIL signal_wiring_above_metal5" $(OUT)/fault_check.log
	grep "FAIL pads_n.*out of order" $(OUT)/fault_check.log
	{ cat signoff/pending; echo "floorplan/outline  a row for an item that passes"; } > $(OUT)/fault_pending
	if FLOORPLAN_PENDING=$(OUT)/fault_pending PLACED_SUMMARY=$(CHECK_PLACED) CHECK_DB=$(OUT)/$(CHECK_STAGE).odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(OUT)/fault_pending.log 2>&1; then \
	  echo "check-floorplan passed with a pending row for an item that passes"; exit 1; fi
	grep "FAIL pending_outline" $(OUT)/fault_pending.log

# reset-domain crossings of the RTL in functional mode
RESETS_OUT := build/reset_crossings
check-resets:
	python3 checks/reset_crossings.py --design design.json --out $(RESETS_OUT)

# the same check on a small design with one such crossing must fail on exactly that one
RESETS_FAULT_OUT := build/reset_crossings_fault
check-resets-fault:
	mkdir -p $(RESETS_FAULT_OUT)
	if python3 checks/reset_crossings.py --top reset_crossing_fault --files checks/reset_crossing_fault.sv \
	    --out $(RESETS_FAULT_OUT) > $(RESETS_FAULT_OUT)/report.txt; then \
	  cat $(RESETS_FAULT_OUT)/report.txt; echo "check-resets passed the faulty design"; exit 1; fi
	cat $(RESETS_FAULT_OUT)/report.txt
	grep -A1 "^FINDING held (clk_b) -> sampled (clk_b)$$" $(RESETS_FAULT_OUT)/report.txt | grep -q "^  origin soft_reset (clk_a) -> " || \
	  { echo "no finding from held to sampled by soft_reset"; exit 1; }
	grep -q "^reset crossings: FAIL 1 finding;" $(RESETS_FAULT_OUT)/report.txt || { echo "not exactly one finding"; exit 1; }

# what CI runs: the flow through global placement, with its own errors on loose constraints,
# illegal macros and open supplies
ci-flow: $(OUT)/3_1_place_global.odb

# unit testbenches of single blocks
unit:
	tb/unit/run.sh

# the test command: model, the cases regenerated unchanged, unit benches, the chip bench with its mutants, the flow through global
# placement with its own errors, the early sign-off on the globally placed and stitched database, and
# the floorplan check on the legalized database, since global placement leaves cells overlapping the
# keep-out's edge until legalization, and the reset-crossing check of the RTL
CI_OUT := build/ci
ci:
	python3 -m unittest discover -s model
	mkdir -p $(CI_OUT)
	python3 model/gen_cases.py > $(CI_OUT)/gen_cases.log
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; echo "tests/cases differ from their generator"; exit 1; }
	$(MAKE) unit
	signoff run signoff/fcls_chip.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/function
	$(MAKE) ci-flow $(OUT)/3_2_scan.odb
	signoff run signoff/fcls_chip.toml --early $(OUT)/3_2_scan.odb -j $(THREADS) --out $(CI_OUT)/early
	$(MAKE) check-floorplan check-floorplan-fault
	$(MAKE) check-resets check-resets-fault
	@echo "8 passed, 0 failed"

# GDS with bond pads, seal ring and fill
include flow/gds.mk

# gate-level simulations and layout checks of the final chip, with their failing-input runs
include sim/rules.mk
include checks/rules.mk

# The whole sign-off: every check of signoff on the final database and GDS, then the project's own
# scripts, each run even when one before it failed.
SIGNOFF_OUT := build/signoff/fcls_chip
OWN_CHECKS := gls gls-faults checks checks-fault check-floorplan check-floorplan-fault check-resets check-resets-fault
signoff: $(OUT)/6_final.gds views
	status=0; \
	signoff run signoff/fcls_chip.toml -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) CHECK_STAGE=6_final $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(OUT)

FORCE:

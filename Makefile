# Prefix result cache: synthesis, equivalence and layout of prc_slice and prc_top

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

all: synth-slice synth-top

# Cores for one job, pinned
THREADS ?= 4
CPUS ?= 0-3

# Outline revision, A or B
REVISION ?= A

# ASAP7 views at the slow corner: three flavours of cells, then the SRAM,
# whose Liberty counts in ns and so must come last
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
SLOW_LIBS := $(foreach flavour,RVT LVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
    $(KIT_LIB_DIR)/fakeram_256x128.lib
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeram_256x128.lef

include tools/tools.mk

# Sources, as each level's design file lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
SLICE_RTL := $(call design_files,designs/prc_slice.json)
TOP_RTL := $(call design_files,designs/prc_top.json)

# Content stamps
# A stage depends on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten, and so dated anew, only when that hash changes, so a
# touched but unchanged file redoes nothing. Inputs are also order-only
# prerequisites, so that a missing one stops make.
content_stamp = $(shell mkdir -p $(dir $1) && \
    hash=$$( { sha256sum $2; echo '$3'; } 2>&1 | sha256sum | cut -c1-64) && \
    { [ "$$(cat $1 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $1; })

# Miss-table size for a trial synthesis of the slice; empty keeps the RTL's own
MISS_ENTRIES ?=
ifeq ($(MISS_ENTRIES),)
SLICE_SYNTH := build/prc_slice/synth
SLICE_PARAMETERS :=
else
SLICE_SYNTH := build/prc_slice/synth/miss_entries_$(MISS_ENTRIES)
SLICE_PARAMETERS := MISS_ENTRIES=$(MISS_ENTRIES)
endif
TOP_SYNTH := build/prc_top/synth

SLICE_NETLIST := $(SLICE_SYNTH)/prc_slice.v
TOP_NETLIST := $(TOP_SYNTH)/prc_top.v

# Synthesis
# The top is synthesized with the slice as a black box, since the slice is
# hardened on its own and placed eight times.
SLICE_SYNTH_INPUTS := $(SLICE_RTL) constraints/prc_slice_func.sdc tools/synth.tcl tools/tools.mk
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/prc_top_func.sdc tools/synth.tcl tools/tools.mk
$(call content_stamp,$(SLICE_SYNTH)/inputs.sha,$(SLICE_SYNTH_INPUTS),$(SLICE_PARAMETERS) $(SLOW_LIBS) $(TOOL_VERSIONS))
$(call content_stamp,$(TOP_SYNTH)/inputs.sha,$(TOP_SYNTH_INPUTS),$(SLOW_LIBS) $(TOOL_VERSIONS))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha | $(SLICE_SYNTH_INPUTS)
	$(call synthesize,prc_slice,$(SLICE_SYNTH),$(SLICE_RTL),constraints/prc_slice_func.sdc,,$(SLICE_PARAMETERS))
	cp constraints/prc_slice_func.sdc $(SLICE_SYNTH)/prc_slice.sdc
	cat $(SLICE_SYNTH)/summary.txt

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha | $(TOP_SYNTH_INPUTS)
	$(call synthesize,prc_top,$(TOP_SYNTH),$(TOP_RTL),constraints/prc_top_func.sdc,prc_slice,)
	cp constraints/prc_top_func.sdc $(TOP_SYNTH)/prc_top.sdc
	cat $(TOP_SYNTH)/summary.txt

synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

# Size of each top unit, synthesized alone with the top's settings, for the
# specification's size table. The sum differs from the flat top by what the
# boundaries hide from the optimizer.
TOP_UNITS := prc_top_column prc_top_arbiter prc_top_merge_table prc_top_fill_return prc_top_update \
    prc_top_tcam_ports prc_top_update_ports prc_top_registers prc_ahb_slave prc_top_reset
TOP_UNIT_DIR := build/prc_top/units
top_unit_summaries := $(foreach unit,$(TOP_UNITS),$(TOP_UNIT_DIR)/$(unit)/summary.txt)

$(TOP_UNIT_DIR)/%/summary.txt: $(TOP_RTL) constraints/prc_top_units.sdc tools/synth.tcl
	$(call synthesize,$*,$(TOP_UNIT_DIR)/$*,$(TOP_RTL),constraints/prc_top_units.sdc,prc_slice,)

top-units: $(top_unit_summaries)
	@printf '%-22s %7s %7s %11s\n' unit cells flops area_um2
	@for unit in $(TOP_UNITS); do \
	    summary=$(TOP_UNIT_DIR)/$$unit/summary.txt; \
	    printf '%-22s %7s %7s %11s\n' $$unit $$(awk '$$1 == "cells" || $$1 == "flops" || $$1 == "cell_area_um2" {print $$2}' $$summary); \
	done

.PHONY: top-units

# Equivalence of each synthesized netlist with its RTL
SLICE_EQUIV_INPUTS := $(SLICE_RTL) tools/equiv_prc_slice.yaml tools/tools.mk
TOP_EQUIV_INPUTS := $(TOP_RTL) tools/equiv_prc_top.yaml tools/tools.mk
$(call content_stamp,$(SLICE_SYNTH)/equiv.sha,$(SLICE_EQUIV_INPUTS),$(SLOW_LIBS) $(TOOL_VERSIONS))
$(call content_stamp,$(TOP_SYNTH)/equiv.sha,$(TOP_EQUIV_INPUTS),$(SLOW_LIBS) $(TOOL_VERSIONS))

$(SLICE_SYNTH)/equiv.passed: $(SLICE_NETLIST) $(SLICE_SYNTH)/equiv.sha | $(SLICE_EQUIV_INPUTS)
	rm -f $@
	$(call prove_equivalent,prc_slice,$(SLICE_SYNTH),$(SLICE_RTL),)
	touch $@

$(TOP_SYNTH)/equiv.passed: $(TOP_NETLIST) $(TOP_SYNTH)/equiv.sha | $(TOP_EQUIV_INPUTS)
	rm -f $@
	$(call prove_equivalent,prc_top,$(TOP_SYNTH),$(TOP_RTL),prc_slice)
	touch $@

equiv-slice: $(SLICE_SYNTH)/equiv.passed
equiv-top: $(TOP_SYNTH)/equiv.passed

# Equivalence of the placed slice, scan stitched, with its RTL
equiv-slice-placed: build/prc_slice/layout/rev$(REVISION)/3_place.odb
	$(call prove_layout_equivalent,prc_slice,build/prc_slice/layout/rev$(REVISION)/equiv,$(SLICE_RTL),build/prc_slice/layout/rev$(REVISION)/3_place.v,$(SLICE_SYNTH),scan_out)

# Sign-off of the constraints on each synthesized netlist
early-slice: $(SLICE_NETLIST)
	signoff run signoff/prc_slice.toml -D revision=$(REVISION) --early $<

# Before the slice has timing views, paths into it are left out, and the run
# says so in a note
SLICE_VIEWS := build/prc_slice/layout/rev$(REVISION)
early-top: $(TOP_NETLIST)
	signoff run signoff/prc_top.toml -D revision=$(REVISION) --early $< \
	    $(if $(wildcard $(SLICE_VIEWS)/prc_slice_tt.lib),,-D slice_lib_ss= -D slice_lib_tt= -D slice_lib_ff=)

.PHONY: all synth-slice synth-top equiv-slice equiv-top equiv-slice-placed early-slice early-top
.PHONY: model bench place-slice place-top

# Protocol models, testbench and layout
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/scan_shift.mk
include flow/checks.mk
include flow/eco.mk
include tests/slave_reset/slave_reset.mk
include tests/slice_reset/slice_reset.mk

# Continuous integration, the README's test command: the locked limits, the
# design files and the bench with its coverage and mutants at both levels, the slice's flow
# through placement with its own checks, the placed netlist's equivalence with
# the RTL, the early sign-off of each level, the floorplan, scan and Vt
# checks of the placed slice, and the IR split, view and pin checks on their
# own cases; then for release 1.2 the same function checks on the patched
# copy, the patched top's synthesis proved equal to its RTL, its early
# sign-off, and the AHB slave's own testbench under a fabric reset at each edge;
# and the slice's own testbench under a core reset at each cycle of an update.
# Sign-off exits 0 on OPEN, where every miss is in signoff/pending.
CI_OUT := build/ci
ci:
	rm -rf $(CI_OUT)
	signoff run signoff/prc_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/prc_slice
	signoff run signoff/prc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/prc_top
	$(MAKE) place-slice equiv-slice-placed check-floorplan-slice
	python3 scripts/check_vt.py build/prc_slice/layout/rev$(REVISION)/3_place.v
	signoff run signoff/prc_slice.toml -D revision=$(REVISION) --early build/prc_slice/layout/rev$(REVISION)/3_place.def
	$(MAKE) early-top
	$(MAKE) ir-split-cases check-views-cases compare-pins-cases
	$(MAKE) eco-copy
	signoff run signoff/prc_top_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/prc_top_eco
	$(MAKE) equiv-eco early-eco
	$(MAKE) bench-slave-reset
	$(MAKE) bench-slice-reset

.PHONY: ci

# Sign-off of both revisions: synthesis once, then each revision on its own
# cores, both levels of release 1.0 rebuilt to GDS and the ECO of release 1.2
# applied to that top, the sign-off command at each level (the slice first,
# since the tops' levels check reads its report), then the project's own
# checks of what the command doesn't measure, on both tops. The two tops of a
# revision run one after the other: four top runs at once, about 10 GB each
# with their checks, ran out of memory. Every step runs,
# and the target fails if any of them failed. The layout keeps four threads,
# so that it repeats the recorded runs exactly. SIGNOFF_FLAGS can add --record.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 6
SIGNOFF_LOGS := build/signoff-logs
signoff_cpus_A := 0-6
signoff_cpus_B := 7-13

signoff:
	$(MAKE) synth-slice synth-top synth-eco eco-patch
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	for revision in A B; do \
	    echo "signoff: revision $$revision, log in $(SIGNOFF_LOGS)/rev$$revision.log"; \
	    cpus=$$([ $$revision = A ] && echo $(signoff_cpus_A) || echo $(signoff_cpus_B)); \
	    $(MAKE) --no-print-directory signoff-revision REVISION=$$revision \
	        CPUS=$$cpus THREADS=4 > $(SIGNOFF_LOGS)/rev$$revision.log 2>&1 & \
	    eval "job_$$revision=$$!"; \
	done; \
	status=0; \
	wait $$job_A || status=1; \
	wait $$job_B || status=1; \
	$(MAKE) --no-print-directory compare-pins > $(SIGNOFF_LOGS)/compare_pins.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory compare-pins-eco > $(SIGNOFF_LOGS)/compare_pins_eco.log 2>&1 || status=1; \
	for revision in A B; do \
	    echo "signoff: revision $$revision"; \
	    grep -E '^(SIGNOFF |signoff: |ok |FAIL|flat_timing|ir_split|check_views)' $(SIGNOFF_LOGS)/rev$$revision.log; \
	done; \
	echo "signoff: pins of revision B against A"; \
	grep -E '^(check_floorplan|check_views|FAIL)' $(SIGNOFF_LOGS)/compare_pins.log; \
	echo "signoff: pins of release 1.2, revision B against A and each against release 1.0"; \
	grep -E '^(check_floorplan|check_views|ok |FAIL)' $(SIGNOFF_LOGS)/compare_pins_eco.log; \
	echo "signoff: both revisions took $$(( $$(date +%s) - start )) s"; \
	exit $$status

slice_final_netlist = build/prc_slice/layout/rev$(REVISION)/prc_slice.v
top_final_netlist = build/prc_top/layout/rev$(REVISION)/prc_top.v

signoff-revision:
	$(MAKE) gds-slice abstract-slice gds-top abstract-top
	$(MAKE) eco-gds eco-views
	@status=0; \
	taskset -c $(CPUS) signoff run signoff/prc_slice.toml -j $(SIGNOFF_THREADS) -D revision=$(REVISION) $(SIGNOFF_FLAGS) || status=1; \
	taskset -c $(CPUS) signoff run signoff/prc_top.toml -j $(SIGNOFF_THREADS) -D revision=$(REVISION) $(SIGNOFF_FLAGS) || status=1; \
	taskset -c $(CPUS) signoff run signoff/prc_top_eco.toml -j $(SIGNOFF_THREADS) -D revision=$(REVISION) $(SIGNOFF_FLAGS) || status=1; \
	for target in check-floorplan-slice check-floorplan-top scan-shift-slice scan-shift-top flat-timing ir-split check-views \
	        $(ECO_CHECKS); do \
	    echo "signoff: make $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	echo "signoff: Vt share of each final netlist and of the block as placed, release 1.0 then 1.2"; \
	python3 scripts/check_vt.py $(slice_final_netlist) $(top_final_netlist) \
	    --block $(top_final_netlist) $(slice_final_netlist) || status=1; \
	python3 scripts/check_vt.py $(eco_layout)/prc_top.v \
	    --block $(eco_layout)/prc_top.v $(slice_final_netlist) || status=1; \
	echo "signoff: revision $(REVISION) $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

.PHONY: signoff signoff-revision

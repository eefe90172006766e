# Releases 1.1 and 1.2 as an ECO on release 1.0's routed top. rtl/, tb/, the
# constraints and the layout of release 1.0 stay as they are. The patches in
# eco/ are applied to a copy in build/eco, which is synthesized as the
# reference of the change, and the ECO stages edit the routed top of each
# revision. The slices are release 1.0's.

# ECO_TB_PATCH= with ECO_COPY=build/eco_bench10 gives a copy with release 1.0's
# bench unchanged, for that bench's run on the new RTL and netlist
ECO_COPY ?= build/eco
ECO_TB_PATCH ?= $(wildcard eco/tb.patch)
ECO_PATCHES := eco/rtl.patch $(ECO_TB_PATCH)
ECO_RUNS ?= $(if $(ECO_TB_PATCH),$(shell cat eco/bench_runs.txt 2>/dev/null))
ECO_TOP_RTL := $(addprefix $(ECO_COPY)/,$(TOP_RTL))
ECO_DESIGN := $(ECO_COPY)/designs/prc_top.json
ECO_SYNTH := build/prc_top_eco/synth
ECO_NETLIST := $(ECO_SYNTH)/prc_top.v
eco_layout := build/prc_top_eco/layout/rev$(REVISION)
top_start := build/prc_top/layout/rev$(REVISION)

# Constraints of the patched top: each mode's, with the fabric reset's
# assertion taken as asynchronous
ECO_SDC := build/prc_top_eco/prc_top_func.sdc
ECO_SHIFT_SDC := build/prc_top_eco/prc_top_shift.sdc

$(ECO_SDC) $(ECO_SHIFT_SDC): build/prc_top_eco/prc_top_%.sdc: constraints/prc_top_%.sdc constraints/prc_top_fabric_reset.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

# Patched copy of rtl/ and tb/, and its design file
ECO_COPY_INPUTS := $(ECO_PATCHES) $(wildcard rtl/*.v tb/*.sv) designs/prc_top.json scripts/eco_design.py \
    constraints/prc_top_fabric_reset.sdc
$(call content_stamp,$(ECO_COPY)/inputs.sha,$(ECO_COPY_INPUTS),$(ECO_RUNS))

$(ECO_COPY)/copy.done: $(ECO_COPY)/inputs.sha | $(ECO_COPY_INPUTS)
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/designs $@
	mkdir -p $(ECO_COPY)/designs
	cp -r rtl tb $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch || exit 1; done
	python3 scripts/eco_design.py designs/prc_top.json --copy $(ECO_COPY) \
	    $(foreach run,$(ECO_RUNS),--run '+test=$(run) +seed=1') --sdc constraints/prc_top_fabric_reset.sdc -o $(ECO_DESIGN)
	touch $@

$(ECO_TOP_RTL) $(ECO_DESIGN): $(ECO_COPY)/copy.done

.PHONY: eco-copy synth-eco equiv-eco
eco-copy: $(ECO_COPY)/copy.done

# Synthesis of the patched top, with the settings of release 1.0's
ECO_SYNTH_INPUTS := $(ECO_COPY)/copy.done constraints/prc_top_func.sdc constraints/prc_top_fabric_reset.sdc tools/synth.tcl tools/tools.mk
$(call content_stamp,$(ECO_SYNTH)/inputs.sha,$(ECO_SYNTH_INPUTS) $(ECO_PATCHES),$(SLOW_LIBS) $(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha $(ECO_COPY)/copy.done $(ECO_SDC)
	$(call synthesize,prc_top,$(ECO_SYNTH),$(ECO_TOP_RTL),$(ECO_SDC),prc_slice,)
	cp $(ECO_SDC) $(ECO_SYNTH)/prc_top.sdc
	cat $(ECO_SYNTH)/summary.txt

synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/equiv.passed: $(ECO_NETLIST) tools/equiv_prc_top.yaml tools/tools.mk
	rm -f $@
	$(call prove_equivalent,prc_top,$(ECO_SYNTH),$(ECO_TOP_RTL),prc_slice)
	touch $@

equiv-eco: $(ECO_SYNTH)/equiv.passed

# The patch logic of each changed unit, synthesized alone with the top's
# settings. The ECO stage copies these cells into the routed top.
ECO_PATCH_MODULES := prc_eco_merge_table prc_eco_registers prc_eco_ahb_slave
ECO_PATCH_DIR := build/prc_top_eco/patch
eco_patch_done := $(foreach module,$(ECO_PATCH_MODULES),$(ECO_PATCH_DIR)/$(module).done)

$(ECO_PATCH_DIR)/%.done: flow/prc_top_eco/%.v constraints/prc_top_eco_patch.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,$(ECO_PATCH_DIR)/$*,flow/prc_top_eco/$*.v,constraints/prc_top_eco_patch.sdc,,)
	touch $@

.PHONY: eco-patch
eco-patch: $(eco_patch_done)

# The ECO stages, each in a session of its own
define eco_stage
@mkdir -p $(eco_layout)
@echo "layout: prc_top_eco $1, revision $(REVISION), log in $(eco_layout)/$1.log"
@start=$$(date +%s); \
CORNER=SS FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(CURDIR)/$(PNR_HOOKS) SDC_ACCEPTED="$(PNR_SDC_ACCEPTED)" \
REVISION=$(REVISION) THREADS=$(LAYOUT_THREADS) BUILD_DIR=$(CURDIR)/$(eco_layout) \
NETLIST=$(CURDIR)/$(ECO_NETLIST) SDC_FILE=$(CURDIR)/$(ECO_SDC) SLICE_LAYOUT=$(CURDIR)/$(slice_layout) \
START_LAYOUT=$(CURDIR)/$(top_start) PATCH_DIR=$(CURDIR)/$(ECO_PATCH_DIR) \
taskset -c $(LAYOUT_CPUS) $(PNR) -exit flow/prc_top_eco/$1.tcl > $(eco_layout)/$1.log 2>&1 \
    || { tail -40 $(eco_layout)/$1.log; exit 1; }; \
echo "layout: prc_top_eco $1 took $$(( $$(date +%s) - start )) s" | tee -a $(eco_layout)/times.txt
endef

eco_scripts := flow/prc_top_eco/setup.tcl flow/prc_top/setup.tcl flow/common/stage.tcl flow/common/platform.tcl

$(eco_layout)/7_2_route.odb: $(top_start)/6_final.odb $(eco_patch_done) $(ECO_SDC) flow/prc_top_eco/patch.tcl $(eco_scripts)
	$(call eco_stage,patch)

.PHONY: eco-place
eco-place: $(eco_layout)/7_2_route.odb

$(eco_layout)/7_3_repair.odb: $(eco_layout)/7_2_route.odb flow/prc_top_eco/repair.tcl
	$(call eco_stage,repair)

$(eco_layout)/6_final.odb: $(eco_layout)/7_3_repair.odb flow/prc_top_eco/finish.tcl
	$(call eco_stage,finish)

$(eco_layout)/prc_top.gds: $(eco_layout)/6_final.odb $(slice_layout)/prc_slice.gds flow/common/gds.py
	$(call layout_gds,$(eco_layout),prc_top,$(slice_layout)/prc_slice.lef,$(slice_layout)/prc_slice.gds)

# Hand-off views of the patched top, one corner a session, by the top's own
# view script
eco_views := $(eco_layout)/prc_top.lef $(eco_layout)/prc_top_pins.txt $(foreach view,ss tt ff,$(eco_layout)/prc_top_$(view).lib)
$(eco_views): export ABSTRACT_STAGE := 6_final
$(eco_layout)/prc_top.lef $(eco_layout)/prc_top_pins.txt $(eco_layout)/prc_top_ss.lib &: $(eco_layout)/6_final.odb $(ECO_SDC) $(top_abstract_scripts)
	$(call layout_stage,prc_top,abstract,$(eco_layout),$(ECO_NETLIST),$(ECO_SDC))

$(eco_layout)/prc_top_tt.lib: $(eco_layout)/6_final.odb $(ECO_SDC) $(top_abstract_scripts)
	$(call layout_stage,prc_top,abstract,$(eco_layout),$(ECO_NETLIST),$(ECO_SDC),TT)

$(eco_layout)/prc_top_ff.lib: $(eco_layout)/6_final.odb $(ECO_SDC) $(top_abstract_scripts)
	$(call layout_stage,prc_top,abstract,$(eco_layout),$(ECO_NETLIST),$(ECO_SDC),FF)

.PHONY: eco-repair eco-finish eco-gds eco-views
eco-repair: $(eco_layout)/7_3_repair.odb
eco-finish: $(eco_layout)/6_final.odb
eco-gds: $(eco_layout)/prc_top.gds
eco-views: $(eco_views)

# The project's own checks on the patched top's final files, as for
# release 1.0: floorplan and scan targets, scan shift through every chain, flat
# timing with the slices, the IR split, the read-back of its views, Vt shares
ECO_CHECKS := check-floorplan-eco scan-shift-eco flat-timing-eco ir-split-eco check-views-eco
.PHONY: $(ECO_CHECKS) check-vt-eco

check-floorplan-eco: $(eco_layout)/6_final.odb
	@LEVEL=prc_top REVISION=$(REVISION) DEF_FILE=$(eco_layout)/6_final.def SLICE_LAYOUT=$(CURDIR)/$(slice_layout) \
	    $(check_environment) scripts/check_floorplan.tcl > $(eco_layout)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|info) |^check_floorplan' $(eco_layout)/check_floorplan.log; exit $$status

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_LAYOUT=$(eco_layout) SCAN_SHIFT_DIR=build/scan_shift/eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_LAYOUT=$(eco_layout) FLAT_OUT=build/flat/eco/rev$(REVISION)

ir-split-eco:
	$(MAKE) --no-print-directory ir-split \
	    IR_SPLIT_REPORTS="build/signoff/prc_slice-$(REVISION)/report.json build/signoff/prc_top_eco-$(REVISION)/report.json"

# Hand-off views of the patched top with release 1.0's slice, read back
eco_handoff := build/handoff/eco/rev$(REVISION)
.PHONY: handoff-eco
handoff-eco: eco-gds eco-views gds-slice abstract-slice $(ECO_SHIFT_SDC)
	rm -rf $(eco_handoff)
	mkdir -p $(eco_handoff)/prc_top $(eco_handoff)/prc_slice
	cp $(eco_layout)/prc_top.gds $(eco_layout)/prc_top.lef $(eco_layout)/prc_top.v $(eco_layout)/prc_top_pins.txt \
	    $(eco_layout)/prc_top_ss.lib $(eco_layout)/prc_top_tt.lib $(eco_layout)/prc_top_ff.lib $(eco_handoff)/prc_top/
	cp $(eco_layout)/6_final.spef $(eco_handoff)/prc_top/prc_top.spef
	cp $(ECO_SDC) $(ECO_SHIFT_SDC) $(eco_handoff)/prc_top/
	cp $(slice_layout)/prc_slice.lef $(slice_layout)/prc_slice_ss.lib $(eco_handoff)/prc_slice/
	@echo "handoff: views of release 1.2, revision $(REVISION), in $(eco_handoff)"

check-views-eco: handoff-eco
	taskset -c $(CHECK_CPUS) python3 scripts/check_views.py level --design prc_top --label "release 1.2 revision $(REVISION)" \
	    --lef $(eco_handoff)/prc_top/prc_top.lef --pins $(eco_handoff)/prc_top/prc_top_pins.txt --def $(eco_layout)/6_final.def \
	    --lib-ss $(eco_handoff)/prc_top/prc_top_ss.lib --lib-tt $(eco_handoff)/prc_top/prc_top_tt.lib \
	    --lib-ff $(eco_handoff)/prc_top/prc_top_ff.lib --netlist $(eco_handoff)/prc_top/prc_top.v \
	    --sdc $(eco_handoff)/prc_top/prc_top_func.sdc --sdc-shift $(eco_handoff)/prc_top/prc_top_shift.sdc \
	    --rtl $(ECO_COPY)/rtl/prc_top.v --measure-arrival --spef $(eco_handoff)/prc_top/prc_top.spef \
	    --platform $(PLATFORM_DIR) --block-lef $(eco_handoff)/prc_slice/prc_slice.lef \
	    --block-lib $(eco_handoff)/prc_slice/prc_slice_ss.lib --without-arcs "prc_top release 1.2"

check-vt-eco:
	python3 scripts/check_vt.py $(eco_layout)/prc_top.v --block $(eco_layout)/prc_top.v $(slice_layout)/prc_slice.v

# The top's pins of release 1.2: revision B against A on the final DEFs, the
# committed views of B against A, and each revision's committed views against
# release 1.0's, which must be equal apart from their first line
.PHONY: compare-pins-eco
compare-pins-eco:
	$(MAKE) eco-finish REVISION=A
	$(MAKE) eco-finish REVISION=B
	@status=0; \
	LEVEL=prc_top REVISION=B DEF_FILE=build/prc_top_eco/layout/revB/6_final.def \
	    REFERENCE_DEF=build/prc_top_eco/layout/revA/6_final.def SLICE_LAYOUT=$(CURDIR)/build/prc_slice/layout/revB \
	    $(check_environment) scripts/check_floorplan.tcl > build/prc_top_eco/layout/compare_pins.log 2>&1 || status=1; \
	grep -E '^(ok|FAIL|info) |^check_floorplan' build/prc_top_eco/layout/compare_pins.log; \
	python3 scripts/check_views.py compare --design prc_top \
	    --reference-pins views/revA/prc_top_eco/prc_top_pins.txt --revised-pins views/revB/prc_top_eco/prc_top_pins.txt \
	    --reference-lef views/revA/prc_top_eco/prc_top.lef --revised-lef views/revB/prc_top_eco/prc_top.lef || status=1; \
	for revision in A B; do \
	    for view in prc_top.lef prc_top_pins.txt; do \
	        if diff <(tail -n +2 views/rev$$revision/prc_top/$$view) <(tail -n +2 views/rev$$revision/prc_top_eco/$$view) > /dev/null; then \
	            echo "ok   revision $$revision $$view of release 1.2 equals release 1.0's"; \
	        else \
	            echo "FAIL revision $$revision $$view of release 1.2 differs from release 1.0's"; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# The small views of release 1.2 in views/, beside release 1.0's, written as
# the views target writes those
eco_views_dir := views/rev$(REVISION)/prc_top_eco
.PHONY: views-eco
views-eco: $(eco_views) $(ECO_SHIFT_SDC)
	@rm -rf $(eco_views_dir)
	@mkdir -p $(eco_views_dir)
	@for source in $(eco_layout)/prc_top.lef $(eco_layout)/prc_top_ss.lib $(eco_layout)/prc_top_tt.lib $(eco_layout)/prc_top_ff.lib \
	        $(eco_layout)/prc_top_pins.txt $(ECO_SDC) $(ECO_SHIFT_SDC); do \
	    target=$(eco_views_dir)/$$(basename $$source); \
	    skip=1; \
	    case $$source in \
	        *.lib) header="/* Generated by make views-eco REVISION=$(REVISION) at commit $(shell git rev-parse --short HEAD)$(views_changes) from $$source */"; \
	               head -1 $$source | grep -q '^/\*.*\*/ *$$' && skip=2;; \
	        *.lef) header="# Generated by make views-eco REVISION=$(REVISION) at commit $(shell git rev-parse --short HEAD)$(views_changes) from $$source"; \
	               head -1 $$source | grep -q '^#' && skip=2;; \
	        *) header="# Generated by make views-eco REVISION=$(REVISION) at commit $(shell git rev-parse --short HEAD)$(views_changes) from $$source";; \
	    esac; \
	    { echo "$$header"; tail -n +$$skip $$source; } > $$target.partial && mv $$target.partial $$target || exit 1; \
	    case $$target in *.lib) sed -i '2,$${/^[[:space:]]*\/\*.*\*\/[[:space:]]*$$/d}' $$target;; esac; \
	done
	@if grep -l -i $(foreach tool,$(TOOL_NAMES),-e '$(tool)') -r $(eco_views_dir); then \
	    echo "views-eco: the files above name a tool"; exit 1; fi
	@ls -l $(eco_views_dir)/* | awk '{print "views: " $$5 " bytes " $$9}'


# Sign-off of the patched top's constraints on its synthesized netlist
.PHONY: early-eco
early-eco: $(ECO_NETLIST)
	signoff run signoff/prc_top_eco.toml -D revision=$(REVISION) --early $< \
	    $(if $(wildcard $(SLICE_VIEWS)/prc_slice_tt.lib),,-D slice_lib_ss= -D slice_lib_tt= -D slice_lib_ff=)

# Floorplan, power grid, scan, placement, clock tree, routing and GDS of the
# slice and the top, and their pictures. The tools include gives PNR and
# PNR_HOOKS.

REVISION ?= A
LAYOUT_THREADS ?= $(or $(THREADS),4)
LAYOUT_CPUS ?= $(or $(CPUS),0-3)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ifndef PNR
$(error flow/flow.mk needs PNR from the tools include)
endif

SLICE_NETLIST ?= build/prc_slice/synth/prc_slice.v
SLICE_SDC ?= constraints/prc_slice_func.sdc
TOP_NETLIST ?= build/prc_top/synth/prc_top.v
TOP_SDC ?= constraints/prc_top_func.sdc

slice_layout := build/prc_slice/layout/rev$(REVISION)
top_layout := build/prc_top/layout/rev$(REVISION)
# Scripts of the stages up to placement; each later stage depends on its own
later_stages := cts route finish eco abstract
later_scripts := $(foreach level,common prc_slice prc_top,$(foreach stage,$(later_stages),flow/$(level)/$(stage).tcl))
slice_scripts := $(filter-out $(later_scripts) flow/common/picture.tcl,$(wildcard flow/common/*.tcl flow/prc_slice/*.tcl))
top_scripts := $(filter-out $(later_scripts) flow/common/picture.tcl,$(wildcard flow/common/*.tcl flow/prc_top/*.tcl))

# One stage in a session of its own: level, stage, folder, netlist, SDC and,
# for a timing view, its corner
define layout_stage
@mkdir -p $3
@echo "layout: $1 $2 $(or $6,SS), revision $(REVISION), log in $3/$2$(if $6,_$6).log"
@start=$$(date +%s); \
CORNER=$(or $6,SS) FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(CURDIR)/$(PNR_HOOKS) SDC_ACCEPTED="$(PNR_SDC_ACCEPTED)" \
REVISION=$(REVISION) THREADS=$(LAYOUT_THREADS) BUILD_DIR=$(CURDIR)/$3 \
NETLIST=$(CURDIR)/$4 SDC_FILE=$(CURDIR)/$5 SLICE_LAYOUT=$(CURDIR)/$(slice_layout) \
taskset -c $(LAYOUT_CPUS) $(PNR) -exit flow/$1/$2.tcl > $3/$2$(if $6,_$6).log 2>&1 \
    || { tail -40 $3/$2$(if $6,_$6).log; exit 1; }; \
echo "layout: $1 $2 $(or $6,SS) took $$(( $$(date +%s) - start )) s" | tee -a $3/times.txt
endef

# GDS of a level's final DEF: folder, design, block LEF files, block GDS files.
# The SRAM has no GDS and stays an empty cell.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
define layout_gds
@echo "gds: $1/$2.gds, log in $1/gds.log"
@$(KLAYOUT_PYTHON) flow/common/gds.py --def $1/$2.def --top $2 \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $3 \
    --gds $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
    $(if $4,--blocks $4) \
    --empty 'fakeram_*' --out $1/$2.gds > $1/gds.log 2>&1 || { tail -20 $1/gds.log; exit 1; }
@tail -1 $1/gds.log
endef

# Picture of a DEF: folder, stage, LEF files
define layout_picture
@echo "picture: $1/$2.png"
@QT_QPA_PLATFORM=offscreen DEF_FILE=$1/$2.def IMAGE_FILE=$1/$2.png LEF_FILES='$3' \
PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(LAYOUT_CPUS) openroad -no_init -exit \
    flow/common/picture.tcl > $1/$2.picture.log 2>&1 || { tail -20 $1/$2.picture.log; exit 1; }
endef

.PHONY: place-slice place-top abstract-slice floorplan-slice floorplan-top

# Slice
floorplan-slice: $(slice_layout)/2_pdn.odb

place-slice: $(slice_layout)/3_place.odb $(slice_layout)/3_place.png

abstract-slice: $(slice_layout)/prc_slice.lef $(foreach view,ss tt ff,$(slice_layout)/prc_slice_$(view).lib)

# The top takes the slice's abstract from its final, routed database.
# SLICE_ABSTRACT_STAGE=3_place gives one from the placement, for a quick look
# at the top before the slice is routed.
SLICE_ABSTRACT_STAGE ?= 6_final
slice_abstract_views := $(slice_layout)/prc_slice.lef $(slice_layout)/prc_slice_pins.txt $(foreach view,ss tt ff,$(slice_layout)/prc_slice_$(view).lib)
$(slice_abstract_views): export ABSTRACT_STAGE := $(SLICE_ABSTRACT_STAGE)

$(slice_layout)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(slice_scripts)
	$(call layout_stage,prc_slice,floorplan,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/2_pdn.odb: $(slice_layout)/1_floorplan.odb
	$(call layout_stage,prc_slice,pdn,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/3_place.odb: $(slice_layout)/2_pdn.odb
	$(call layout_stage,prc_slice,place,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/3_place.png: $(slice_layout)/3_place.odb flow/common/picture.tcl
	$(call layout_picture,$(slice_layout),3_place,)

slice_abstract_scripts := flow/common/abstract.tcl flow/prc_slice/abstract.tcl
$(slice_layout)/prc_slice.lef $(slice_layout)/prc_slice_pins.txt $(slice_layout)/prc_slice_ss.lib &: $(slice_layout)/$(SLICE_ABSTRACT_STAGE).odb $(slice_abstract_scripts)
	$(call layout_stage,prc_slice,abstract,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/prc_slice_tt.lib: $(slice_layout)/$(SLICE_ABSTRACT_STAGE).odb $(slice_abstract_scripts)
	$(call layout_stage,prc_slice,abstract,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC),TT)

$(slice_layout)/prc_slice_ff.lib: $(slice_layout)/$(SLICE_ABSTRACT_STAGE).odb $(slice_abstract_scripts)
	$(call layout_stage,prc_slice,abstract,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC),FF)

# Top, on the slice abstract of the same revision
floorplan-top: $(top_layout)/2_pdn.odb

place-top: $(top_layout)/3_place.odb $(top_layout)/3_place.png

$(top_layout)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(top_scripts) \
        $(slice_layout)/prc_slice.lef $(slice_layout)/prc_slice_ss.lib
	$(call layout_stage,prc_top,floorplan,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/2_pdn.odb: $(top_layout)/1_floorplan.odb
	$(call layout_stage,prc_top,pdn,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/3_place.odb: $(top_layout)/2_pdn.odb
	$(call layout_stage,prc_top,place,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/3_place.png: $(top_layout)/3_place.odb flow/common/picture.tcl
	$(call layout_picture,$(top_layout),3_place,$(CURDIR)/$(slice_layout)/prc_slice.lef)

# Floorplan and scan check of a placed level, and the pin comparison of the
# two revisions at the top
check_environment = PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(LAYOUT_CPUS) openroad -no_init -exit

.PHONY: check-floorplan-slice check-floorplan-top compare-pins
check-floorplan-slice: $(slice_layout)/3_place.odb
	@LEVEL=prc_slice REVISION=$(REVISION) DEF_FILE=$(slice_layout)/3_place.def \
	    $(check_environment) scripts/check_floorplan.tcl > $(slice_layout)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|info) |^check_floorplan' $(slice_layout)/check_floorplan.log; exit $$status

check-floorplan-top: $(top_layout)/3_place.odb
	@LEVEL=prc_top REVISION=$(REVISION) DEF_FILE=$(top_layout)/3_place.def SLICE_LAYOUT=$(CURDIR)/$(slice_layout) \
	    $(check_environment) scripts/check_floorplan.tcl > $(top_layout)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|info) |^check_floorplan' $(top_layout)/check_floorplan.log; exit $$status

# The comparison runs on the top's final DEFs, within the floorplan check,
# then on the committed pin order and LEF of both levels, then on its own
# cases. Every part runs, and any failure fails the target.
compare-pins:
	$(MAKE) finish-top REVISION=A
	$(MAKE) finish-top REVISION=B
	@status=0; \
	LEVEL=prc_top REVISION=B DEF_FILE=build/prc_top/layout/revB/6_final.def \
	    REFERENCE_DEF=build/prc_top/layout/revA/6_final.def SLICE_LAYOUT=$(CURDIR)/build/prc_slice/layout/revB \
	    $(check_environment) scripts/check_floorplan.tcl > build/prc_top/layout/compare_pins.log 2>&1 || status=1; \
	grep -E '^(ok|FAIL|info) |^check_floorplan' build/prc_top/layout/compare_pins.log; \
	for level in prc_slice prc_top; do \
	    python3 scripts/check_views.py compare --design $$level \
	        --reference-pins views/revA/$$level/$${level}_pins.txt --revised-pins views/revB/$$level/$${level}_pins.txt \
	        --reference-lef views/revA/$$level/$$level.lef --revised-lef views/revB/$$level/$$level.lef || status=1; \
	done; \
	$(MAKE) --no-print-directory compare-pins-cases || status=1; \
	exit $$status

# The comparison on its own inputs: each case folder holds the files in which
# it differs from the good case. The good case passes and every other fails.
pins_cases := $(sort $(notdir $(wildcard tests/cases/pins/*)))
compare-pins-cases:
	@status=0; \
	[ -n "$(filter good,$(pins_cases))" ] || { echo "FAIL no good case in tests/cases/pins"; status=1; }; \
	for case in $(pins_cases); do \
	    pick() { if [ -e tests/cases/pins/$$case/$$1 ]; then echo tests/cases/pins/$$case/$$1; else echo tests/cases/pins/good/$$1; fi; }; \
	    output=$$(python3 scripts/check_views.py compare --design prc_top --reference-pins $$(pick A_pins.txt) \
	        --revised-pins $$(pick B_pins.txt) --reference-lef $$(pick A.lef) --revised-lef $$(pick B.lef) 2>&1); \
	    verdict=$$(echo "$$output" | tail -1); \
	    if [ $$case = good ]; then expected=PASS; else expected=FAIL; fi; \
	    case "$$verdict" in \
	        "check_views: $$expected"*) echo "ok   pins case $$case: $$verdict";; \
	        *) echo "FAIL pins case $$case, expected $$expected: $$verdict"; status=1;; \
	    esac; \
	    echo "$$output" | grep '^FAIL' | sed 's/^/       /'; \
	done; \
	exit $$status

.PHONY: compare-pins-cases

# Clock tree, routing and the routed database's final files
.PHONY: cts-slice route-slice finish-slice gds-slice cts-top route-top finish-top gds-top
cts-slice: $(slice_layout)/4_cts.odb
route-slice: $(slice_layout)/5_route.odb
finish-slice: $(slice_layout)/6_final.odb
gds-slice: $(slice_layout)/prc_slice.gds

$(slice_layout)/4_cts.odb: $(slice_layout)/3_place.odb flow/common/cts.tcl flow/prc_slice/cts.tcl
	$(call layout_stage,prc_slice,cts,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/5_route.odb: $(slice_layout)/4_cts.odb flow/common/route.tcl flow/prc_slice/route.tcl
	$(call layout_stage,prc_slice,route,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/5_3_eco.odb: $(slice_layout)/5_route.odb flow/common/eco.tcl flow/prc_slice/eco.tcl
	$(call layout_stage,prc_slice,eco,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/6_final.odb: $(slice_layout)/5_3_eco.odb flow/common/finish.tcl flow/prc_slice/finish.tcl
	$(call layout_stage,prc_slice,finish,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/prc_slice.gds: $(slice_layout)/6_final.odb flow/common/gds.py
	$(call layout_gds,$(slice_layout),prc_slice,,)

cts-top: $(top_layout)/4_cts.odb
route-top: $(top_layout)/5_route.odb
finish-top: $(top_layout)/6_final.odb
gds-top: $(top_layout)/prc_top.gds

# The top's tree and repair see the slice at every corner
$(top_layout)/4_cts.odb: $(top_layout)/3_place.odb flow/common/cts.tcl flow/prc_top/cts.tcl \
        $(slice_layout)/prc_slice_tt.lib $(slice_layout)/prc_slice_ff.lib
	$(call layout_stage,prc_top,cts,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/5_route.odb: $(top_layout)/4_cts.odb flow/common/route.tcl flow/prc_top/route.tcl
	$(call layout_stage,prc_top,route,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/5_3_eco.odb: $(top_layout)/5_route.odb flow/common/eco.tcl flow/prc_top/eco.tcl
	$(call layout_stage,prc_top,eco,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/6_final.odb: $(top_layout)/5_3_eco.odb flow/common/finish.tcl flow/prc_top/finish.tcl
	$(call layout_stage,prc_top,finish,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/prc_top.gds: $(top_layout)/6_final.odb $(slice_layout)/prc_slice.gds flow/common/gds.py
	$(call layout_gds,$(top_layout),prc_top,$(slice_layout)/prc_slice.lef,$(slice_layout)/prc_slice.gds)

# Top hand-off views, from the routed top, one corner a session
.PHONY: abstract-top
abstract-top: $(top_layout)/prc_top.lef $(foreach view,ss tt ff,$(top_layout)/prc_top_$(view).lib)

top_abstract_views := $(top_layout)/prc_top.lef $(top_layout)/prc_top_pins.txt $(foreach view,ss tt ff,$(top_layout)/prc_top_$(view).lib)
$(top_abstract_views): export ABSTRACT_STAGE := 6_final
top_abstract_scripts := flow/common/abstract.tcl flow/prc_top/abstract.tcl
$(top_layout)/prc_top.lef $(top_layout)/prc_top_pins.txt $(top_layout)/prc_top_ss.lib &: $(top_layout)/6_final.odb $(top_abstract_scripts)
	$(call layout_stage,prc_top,abstract,$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

$(top_layout)/prc_top_tt.lib: $(top_layout)/6_final.odb $(top_abstract_scripts)
	$(call layout_stage,prc_top,abstract,$(top_layout),$(TOP_NETLIST),$(TOP_SDC),TT)

$(top_layout)/prc_top_ff.lib: $(top_layout)/6_final.odb $(top_abstract_scripts)
	$(call layout_stage,prc_top,abstract,$(top_layout),$(TOP_NETLIST),$(TOP_SDC),FF)

# Hand-off views of both levels of one revision, gathered in one folder:
# GDS, LEF, Liberty at three corners, netlist, SPEF, the SDC of each mode and
# the pin order
handoff_dir := build/handoff/rev$(REVISION)
.PHONY: handoff
handoff: gds-slice gds-top abstract-slice abstract-top $(slice_layout)/prc_slice_pins.txt
	rm -rf $(handoff_dir)
	for level in prc_slice prc_top; do \
	    layout=build/$$level/layout/rev$(REVISION); \
	    mkdir -p $(handoff_dir)/$$level; \
	    cp $$layout/$$level.gds $$layout/$$level.lef $$layout/$$level.v $$layout/$${level}_pins.txt \
	        $$layout/$${level}_ss.lib $$layout/$${level}_tt.lib $$layout/$${level}_ff.lib $(handoff_dir)/$$level/ || exit 1; \
	    cp $$layout/6_final.spef $(handoff_dir)/$$level/$$level.spef || exit 1; \
	    cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(handoff_dir)/$$level/ || exit 1; \
	done
	@echo "handoff: views of revision $(REVISION) in $(handoff_dir)"

# The small views that the repository keeps in views/: LEF, Liberty at three
# corners, pin order and both SDCs of each level. Each file starts with a line
# that names this command and the commit. A built LEF or Liberty starts with
# its generator's stamp, which names the layout tool, so that comment line is
# replaced, the generator's other comment lines in a Liberty go, and a copy
# that still names one of the tools stops the target.
views_dir := views/rev$(REVISION)
views_changes = $(if $(shell git status --porcelain -- rtl constraints flow tools), with local changes)
views_stamp = make views REVISION=$(REVISION) at commit $(shell git rev-parse --short HEAD)$(views_changes)

.PHONY: views
views: abstract-slice abstract-top $(slice_layout)/prc_slice_pins.txt $(top_layout)/prc_top_pins.txt
	@rm -rf $(views_dir)
	@for level in prc_slice prc_top; do \
	    layout=build/$$level/layout/rev$(REVISION); \
	    mkdir -p $(views_dir)/$$level; \
	    for source in $$layout/$$level.lef $$layout/$${level}_ss.lib $$layout/$${level}_tt.lib $$layout/$${level}_ff.lib \
	            $$layout/$${level}_pins.txt constraints/$${level}_func.sdc constraints/$${level}_shift.sdc; do \
	        target=$(views_dir)/$$level/$$(basename $$source); \
	        skip=1; \
	        case $$source in \
	            *.lib) header="/* Generated by $(views_stamp) from $$source */"; \
	                   head -1 $$source | grep -q '^/\*.*\*/ *$$' && skip=2;; \
	            *.lef) header="# Generated by $(views_stamp) from $$source"; \
	                   head -1 $$source | grep -q '^#' && skip=2;; \
	            *) header="# Generated by $(views_stamp) from $$source";; \
	        esac; \
	        { echo "$$header"; tail -n +$$skip $$source; } > $$target.partial && mv $$target.partial $$target || exit 1; \
	        case $$target in *.lib) sed -i '2,$${/^[[:space:]]*\/\*.*\*\/[[:space:]]*$$/d}' $$target;; esac; \
	    done; \
	done
	@if grep -l -i $(foreach tool,$(TOOL_NAMES),-e '$(tool)') -r $(views_dir); then \
	    echo "views: the files above name a tool"; exit 1; fi
	@ls -l $(views_dir)/*/* | awk '{print "views: " $$5 " bytes " $$9}'

# Hold repair on each routed database, which passes it through unchanged when
# hold is met with the margin
.PHONY: eco-slice eco-top
eco-slice: $(slice_layout)/5_3_eco.odb
eco-top: $(top_layout)/5_3_eco.odb

# Picture of the routed top for the README, 800 pixels wide
doc/images/prc_top_rev$(REVISION).png: $(top_layout)/6_final.odb
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(top_layout)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	LEF_FILES='$(CURDIR)/$(slice_layout)/prc_slice.lef' PLATFORM_DIR=$(PLATFORM_DIR) \
	taskset -c $(LAYOUT_CPUS) openroad -no_init -exit flow/common/picture.tcl > $(top_layout)/readme_picture.log 2>&1 \
	    || { tail -20 $(top_layout)/readme_picture.log; exit 1; }

picture-top: doc/images/prc_top_rev$(REVISION).png
.PHONY: picture-top

# Picture of the routed slice for the floorplan description, 600 pixels wide,
# with the wires of M1 to M4 and the fill hidden, so that macros, channels,
# the M5 and M6 buses and the pins show
doc/images/prc_slice_rev$(REVISION).png: $(slice_layout)/6_final.odb flow/common/picture.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(slice_layout)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=600 UPPER_WIRES_ONLY=1 \
	LEF_FILES='' PLATFORM_DIR=$(PLATFORM_DIR) \
	taskset -c $(LAYOUT_CPUS) openroad -no_init -exit flow/common/picture.tcl > $(slice_layout)/readme_picture.log 2>&1 \
	    || { tail -20 $(slice_layout)/readme_picture.log; exit 1; }

picture-slice: doc/images/prc_slice_rev$(REVISION).png
.PHONY: picture-slice

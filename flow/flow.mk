# Floorplan, power grid, scan and placement of the slice and the top, and
# their pictures. The tools include gives PNR and PNR_HOOKS.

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
slice_scripts := $(wildcard flow/common/*.tcl flow/prc_slice/*.tcl)
top_scripts := $(wildcard flow/common/*.tcl flow/prc_top/*.tcl)

# One stage in a session of its own: level, stage, folder, netlist, SDC and,
# for a timing view, its corner
define layout_stage
@mkdir -p $3
@echo "layout: $1 $2 $(or $6,SS), revision $(REVISION), log in $3/$2$(if $6,_$6).log"
@start=$$(date +%s); \
CORNER=$(or $6,SS) FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(CURDIR)/$(PNR_HOOKS) \
REVISION=$(REVISION) THREADS=$(LAYOUT_THREADS) BUILD_DIR=$(CURDIR)/$3 \
NETLIST=$(CURDIR)/$4 SDC_FILE=$(CURDIR)/$5 SLICE_LAYOUT=$(CURDIR)/$(slice_layout) \
taskset -c $(LAYOUT_CPUS) $(PNR) -exit flow/$1/$2.tcl > $3/$2$(if $6,_$6).log 2>&1 \
    || { tail -40 $3/$2$(if $6,_$6).log; exit 1; }; \
echo "layout: $1 $2 $(or $6,SS) took $$(( $$(date +%s) - start )) s" | tee -a $3/times.txt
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

$(slice_layout)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(slice_scripts)
	$(call layout_stage,prc_slice,floorplan,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/2_pdn.odb: $(slice_layout)/1_floorplan.odb
	$(call layout_stage,prc_slice,pdn,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/3_place.odb: $(slice_layout)/2_pdn.odb
	$(call layout_stage,prc_slice,place,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/3_place.png: $(slice_layout)/3_place.odb flow/common/picture.tcl
	$(call layout_picture,$(slice_layout),3_place,)

$(slice_layout)/prc_slice.lef $(slice_layout)/prc_slice_ss.lib &: $(slice_layout)/3_place.odb
	$(call layout_stage,prc_slice,abstract,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

$(slice_layout)/prc_slice_tt.lib: $(slice_layout)/3_place.odb
	$(call layout_stage,prc_slice,abstract,$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC),TT)

$(slice_layout)/prc_slice_ff.lib: $(slice_layout)/3_place.odb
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

compare-pins:
	$(MAKE) place-top REVISION=A
	$(MAKE) place-top REVISION=B
	@LEVEL=prc_top REVISION=B DEF_FILE=build/prc_top/layout/revB/3_place.def \
	    REFERENCE_DEF=build/prc_top/layout/revA/3_place.def SLICE_LAYOUT=$(CURDIR)/build/prc_slice/layout/revB \
	    $(check_environment) scripts/check_floorplan.tcl > build/prc_top/layout/compare_pins.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|info) |^check_floorplan' build/prc_top/layout/compare_pins.log; exit $$status

# Later stages, not written yet: their scripts stop with an error
.PHONY: cts-slice route-slice eco-slice cts-top route-top eco-top
cts-slice route-slice eco-slice: $(slice_layout)/3_place.odb
	$(call layout_stage,prc_slice,$(@:-slice=),$(slice_layout),$(SLICE_NETLIST),$(SLICE_SDC))

cts-top route-top eco-top: $(top_layout)/3_place.odb
	$(call layout_stage,prc_top,$(@:-top=),$(top_layout),$(TOP_NETLIST),$(TOP_SDC))

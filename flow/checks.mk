# Checks across the levels: flat timing of the top with every slice copy, and
# the IR drop of both levels added per rail. The tools include gives PNR.

REVISION ?= A
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= $(or $(THREADS),4)
CHECK_CPUS ?= $(or $(CPUS),0-3)

ifndef PNR
$(error flow/checks.mk needs PNR from the tools include)
endif

# Flat timing
# One session per mode and corner, because with several corners loaded the
# fast one would take the slow delays and hide its hold misses. FLAT_SDC and
# FLAT_SLICE_SPEF replace the mode's constraints or the slice's parasitics.
FLAT_TOP_LAYOUT ?= build/prc_top/layout/rev$(REVISION)
FLAT_SLICE_LAYOUT ?= build/prc_slice/layout/rev$(REVISION)
FLAT_OUT ?= build/flat/rev$(REVISION)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC ?=
FLAT_SLICE_SPEF ?=

flat_sessions := $(foreach mode,func shift,$(foreach corner,SS TT FF,flat-timing-$(mode)-$(corner)))
flat_default := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# A session that ends without its summary row gets one that says so
$(flat_sessions): flat-timing-%:
	@mkdir -p $(FLAT_OUT)/$*
	@rm -f $(FLAT_OUT)/$*/summary.txt
	@echo "flat timing: $* of $(FLAT_TOP_LAYOUT) and $(FLAT_SLICE_LAYOUT), log in $(FLAT_OUT)/$*/session.log"
	@start=$$(date +%s); \
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	TOP_LAYOUT=$(FLAT_TOP_LAYOUT) SLICE_LAYOUT=$(FLAT_SLICE_LAYOUT) OUT_DIR=$(FLAT_OUT)/$* \
	SDC_FILE=$(FLAT_SDC) SLICE_SPEF=$(FLAT_SLICE_SPEF) SDC_ACCEPTED="$(PNR_SDC_ACCEPTED)" \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) \
	taskset -c $(CHECK_CPUS) $(PNR) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*/session.log 2>&1; \
	status=$$?; \
	echo "flat timing: $* took $$(( $$(date +%s) - start )) s"; \
	if [ ! -s $(FLAT_OUT)/$*/summary.txt ]; then \
	    tail -20 $(FLAT_OUT)/$*/session.log; \
	    printf '%s\t%s\tFAIL\t-\t-\t-\t-\t-\t-\tthe session ended with status %s and no verdict\n' \
	        $(subst -, ,$*) $$status > $(FLAT_OUT)/$*/summary.txt; \
	    status=1; \
	fi; \
	grep -h '^flat_timing [a-z]* [A-Z]*: ' $(FLAT_OUT)/$*/session.log; \
	exit $$status

# Every session runs even after one fails, and the table shows them all.
# Any row but PASS fails the target.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for session in $(flat_default); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$session || status=1; \
	done; \
	{ printf 'mode\tcorner\tverdict\tsetup_ps\tsetup_tns_ps\tsetup_ends\thold_ps\thold_tns_ps\thold_ends\tnote\n'; \
	  for session in $(flat_default); do \
	      cat $(FLAT_OUT)/$$session/summary.txt 2>/dev/null \
	          || printf '%s\t%s\tFAIL\t-\t-\t-\t-\t-\t-\tno summary row\n' $$(echo $$session | tr - ' '); \
	  done; } > $(FLAT_OUT)/summary.tsv; \
	column -t -s "$$(printf '\t')" $(FLAT_OUT)/summary.tsv; \
	if awk -F '\t' 'NR > 1 && $$3 != "PASS"' $(FLAT_OUT)/summary.tsv | grep -q .; then status=1; fi; \
	exit $$status

.PHONY: flat-timing $(flat_sessions)

# IR drop of both levels per rail, each level's worst as its own sign-off run reports it
IR_SPLIT_REPORTS := build/signoff/prc_slice-$(REVISION)/report.json build/signoff/prc_top-$(REVISION)/report.json
IR_SPLIT_LIMITS := signoff/prc_slice.limits.toml signoff/prc_top.limits.toml

ir-split:
	python3 scripts/check_ir_split.py \
	    --slice $(word 1,$(IR_SPLIT_REPORTS)) --top $(word 2,$(IR_SPLIT_REPORTS)) \
	    --slice-limits $(word 1,$(IR_SPLIT_LIMITS)) --top-limits $(word 2,$(IR_SPLIT_LIMITS))

# The check on its own inputs: the case named good passes and every other
# case fails, each with its verdict line. No cases at all is a failure.
ir_split_cases := $(sort $(notdir $(wildcard tests/cases/ir_split/*)))
ir-split-cases:
	@status=0; \
	[ -n "$(filter good,$(ir_split_cases))" ] || { echo "FAIL no good case in tests/cases/ir_split"; status=1; }; \
	for case in $(ir_split_cases); do \
	    folder=tests/cases/ir_split/$$case; \
	    verdict=$$(python3 scripts/check_ir_split.py --slice $$folder/slice.json --top $$folder/top.json \
	        --slice-limits $$folder/slice.limits.toml --top-limits $$folder/top.limits.toml 2>&1 | tail -1); \
	    if [ $$case = good ]; then expected=PASS; else expected=FAIL; fi; \
	    case "$$verdict" in \
	        "ir_split: $$expected"*) echo "ok   $$case: $$verdict";; \
	        *) echo "FAIL $$case, expected $$expected: $$verdict"; status=1;; \
	    esac; \
	done; \
	exit $$status

.PHONY: ir-split ir-split-cases

# Hand-off views of both levels of one revision, read back as an integrator
# reads them. The mean clock arrival that the port budgets count from is
# measured on each level's netlist and parasitics in the open timer.
VIEWS_HANDOFF := build/handoff/rev$(REVISION)

check-views: handoff
	@status=0; \
	for level in prc_slice prc_top; do \
	    views=$(VIEWS_HANDOFF)/$$level; \
	    blocks=; \
	    if [ $$level = prc_top ]; then \
	        blocks="--block-lef $(VIEWS_HANDOFF)/prc_slice/prc_slice.lef --block-lib $(VIEWS_HANDOFF)/prc_slice/prc_slice_ss.lib"; \
	    fi; \
	    taskset -c $(CHECK_CPUS) python3 scripts/check_views.py level --design $$level --label "revision $(REVISION)" \
	        --lef $$views/$$level.lef --pins $$views/$${level}_pins.txt --def build/$$level/layout/rev$(REVISION)/6_final.def \
	        --lib-ss $$views/$${level}_ss.lib --lib-tt $$views/$${level}_tt.lib --lib-ff $$views/$${level}_ff.lib \
	        --netlist $$views/$$level.v --sdc $$views/$${level}_func.sdc --sdc-shift $$views/$${level}_shift.sdc --rtl rtl/$$level.v \
	        --measure-arrival --spef $$views/$$level.spef --platform $(PLATFORM_DIR) $$blocks || status=1; \
	done; \
	exit $$status

# The read-back check on its own inputs: each case folder holds the files in
# which it differs from the good case. The good case passes and every other
# fails, each with its verdict line and the items that failed.
views_cases := $(sort $(notdir $(wildcard tests/cases/views/*)))

check-views-cases:
	@status=0; \
	[ -n "$(filter good,$(views_cases))" ] || { echo "FAIL no good case in tests/cases/views"; status=1; }; \
	for case in $(views_cases); do \
	    pick() { if [ -e tests/cases/views/$$case/$$1 ]; then echo tests/cases/views/$$case/$$1; else echo tests/cases/views/good/$$1; fi; }; \
	    output=$$(python3 scripts/check_views.py level --design prc_slice --label $$case \
	        --lef $$(pick prc_slice.lef) --pins $$(pick prc_slice_pins.txt) --def $$(pick prc_slice.def) \
	        --lib-ss $$(pick prc_slice_ss.lib) --lib-tt $$(pick prc_slice_tt.lib) --lib-ff $$(pick prc_slice_ff.lib) \
	        --netlist $$(pick prc_slice.v) --sdc $$(pick prc_slice_func.sdc) --rtl $$(pick rtl/prc_slice.v) \
	        $$(sed 's/^/--arrival /' $$(pick arrival.txt)) 2>&1); \
	    verdict=$$(echo "$$output" | tail -1); \
	    if [ $$case = good ]; then expected=PASS; else expected=FAIL; fi; \
	    case "$$verdict" in \
	        "check_views: $$expected"*) echo "ok   views case $$case: $$verdict";; \
	        *) echo "FAIL views case $$case, expected $$expected: $$verdict"; status=1;; \
	    esac; \
	    echo "$$output" | grep '^FAIL' | sed 's/^/       /'; \
	done; \
	exit $$status

.PHONY: check-views check-views-cases

# Global-route usage of the spine band, layer by layer
spine-congestion: build/prc_top/layout/rev$(REVISION)/5_1_global.odb
	@TOP_LAYOUT=build/prc_top/layout/rev$(REVISION) \
	    taskset -c $(CHECK_CPUS) $(PNR) -exit scripts/spine_congestion.tcl 2>&1 \
	    | tee build/prc_top/layout/rev$(REVISION)/spine_congestion.log | grep -E '^(spine|layer|M[0-9])'

.PHONY: spine-congestion

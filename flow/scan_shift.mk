# Scan shift simulation of each level's final netlist through every chain

include tools/scan_shift.mk

REVISION ?= A
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SLICE_LAYOUT ?= build/prc_slice/layout/rev$(REVISION)
SCAN_TOP_LAYOUT ?= build/prc_top/layout/rev$(REVISION)
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_CPUS ?= $(or $(CPUS),0-1)
SCAN_SHIFT_KIT ?= $(or $(KIT_DIR),$(FLOW_HOME)/platforms/asap7)
scan_layout = $(if $(filter prc_top,$1),$(SCAN_TOP_LAYOUT),$(SCAN_SLICE_LAYOUT))

# Level, work folder, further options. The log ends in SCAN PASS or SCAN FAIL.
define scan_shift
mkdir -p $2 && { \
taskset -c $(SCAN_SHIFT_CPUS) python3 scripts/scan_shift.py --level $1 --layout $(call scan_layout,$1) \
    --slice-layout $(SCAN_SLICE_LAYOUT) --kit $(SCAN_SHIFT_KIT) --sram-model tb/models/fakeram_256x128.v \
    --work $2 --simulate '$(call simulate_netlist,@FILES@,@TOP@,@SEED@,$(SCAN_SHIFT_THREADS))' $3 \
    > $2/scan_shift.log 2>&1; \
status=$$?; \
cat $2/scan_shift.log; \
test $$status -eq 0; }
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-broken

scan-shift-slice:
	@$(call scan_shift,prc_slice,$(SCAN_SHIFT_DIR)/prc_slice/rev$(REVISION))

scan-shift-top:
	@$(call scan_shift,prc_top,$(SCAN_SHIFT_DIR)/prc_top/rev$(REVISION))

# Each case breaks links in a copy of one level's netlist, named by its
# folder. It passes only when the check fails on exactly the chains that the
# case breaks, so that a run which stops for another reason does not count.
# A case that only exchanges flops must also pass the shift through, to show
# that the order check alone finds it.
SCAN_BROKEN_CASES := $(subst /,-,$(basename $(patsubst tests/cases/scan/%,%,$(wildcard tests/cases/scan/*/*.txt))))

scan-shift-broken: $(addprefix scan-shift-broken-,$(SCAN_BROKEN_CASES))
	@test -n "$(SCAN_BROKEN_CASES)" || { echo "scan shift: no broken-chain cases in tests/cases/scan"; exit 1; }
	@echo "scan shift: the check failed as expected on every broken copy ($(SCAN_BROKEN_CASES))"

scan_case_level = $(firstword $(subst -, ,$1))

scan-shift-broken-%:
	@case=tests/cases/scan/$(subst -,/,$*).txt; \
	work=$(SCAN_SHIFT_DIR)/broken/rev$(REVISION)/$*; \
	chains=$$(awk '!/^#/ && NF {print $$2}' $$case | sort -un | paste -sd' '); \
	if $(call scan_shift,$(call scan_case_level,$*),$$work,--break $$case); then \
	    echo "scan shift: the broken copy $* passed the check"; \
	    exit 1; \
	fi; \
	grep -qx "SCAN FAIL $(call scan_case_level,$*): [0-9]* of [0-9]* chains fail ($$chains)" $$work/scan_shift.log \
	    || { echo "scan shift: the broken copy $* did not fail on chains $$chains alone"; exit 1; }; \
	kinds=$$(awk '!/^#/ && NF {print $$1}' $$case | sort -u | paste -sd' '); \
	if [ "$$kinds" = exchange ]; then \
	    grep -qx "scan shift: shift through fails on chains none" $$work/scan_shift.log \
	        || { echo "scan shift: the broken copy $* failed the shift through as well"; exit 1; }; \
	    grep -qx "scan shift: flop order fails on chains $$chains" $$work/scan_shift.log \
	        || { echo "scan shift: the broken copy $* did not fail the order on chains $$chains"; exit 1; }; \
	fi

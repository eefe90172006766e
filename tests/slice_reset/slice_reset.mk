# The slice alone, with a core reset at each cycle of an update's life: the
# committed RTL must pass with 8 and with 16 miss entries, and a copy in which
# the update acknowledgement survives a core reset must end in a miss, which
# shows that the check can fail. A crash, a time-out or any other outcome of a
# run fails the target.
SLICE_RESET_DIR := build/slice_reset
SLICE_RESET_BENCH := tests/slice_reset/prc_slice_tb.sv
SLICE_RESET_FAULT := tests/faults/slice_done_kept_by_reset.patch
SLICE_RESET_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v
SLICE_RESET_RUNS = entries-8:rtl:8:PASS entries-16:rtl:16:PASS fault-8:$(SLICE_RESET_DIR)/fault/rtl:8:FAIL

.PHONY: bench-slice-reset
bench-slice-reset:
	@rm -rf $(SLICE_RESET_DIR)
	@mkdir -p $(SLICE_RESET_DIR)/fault
	@cp -r rtl $(SLICE_RESET_DIR)/fault/
	@patch -p1 -s -d $(SLICE_RESET_DIR)/fault < $(SLICE_RESET_FAULT)
	@status=0; \
	for run in $(SLICE_RESET_RUNS); do \
	    IFS=: read name source entries expected <<< "$$run"; \
	    log=$(SLICE_RESET_DIR)/$$name.log; \
	    printf '%s\n' --timescale 1ns/1ps +define+MISS_ENTRIES=$$entries \
	        $(patsubst rtl/%,$$source/%,$(SLICE_RTL)) $(SLICE_RESET_MODELS) $(SLICE_RESET_BENCH) > $(SLICE_RESET_DIR)/$$name.f; \
	    start=$$(date +%s.%N); \
	    timeout 300 taskset -c $(BENCH_CPUS) $(call simulate,$(SLICE_RESET_DIR)/$$name.f,prc_slice_tb,$(BENCH_SEED)) \
	        > $$log 2>&1; \
	    exit_code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
	    verdict=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$expected = PASS ]; then \
	        detail=$$(grep -m 1 '^figures: MISS_ENTRIES' $$log | sed 's/^figures: //'); \
	        [ $$exit_code = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ -n "$$detail" ] || status=1; \
	    else \
	        detail=$$(grep -m 1 '^miss: .*upd_done in cycle' $$log | sed 's/^miss: //'); \
	        [ $$exit_code = 0 ] && [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$detail" ] || status=1; \
	        detail="$$(grep -c '^miss:' $$log) misses, $$detail"; \
	    fi; \
	    printf '%-10s %-11s expected BENCH %s, exit %s, %ss, %s\n' $$name "$$verdict" $$expected $$exit_code $$seconds "$$detail"; \
	done; \
	exit $$status

# The AHB slave alone, with hresetn asserted at one edge of a window in each of
# its copies: release 1.2's slave (the patched copy) must pass, and release
# 1.0's must end in a field miss, which shows that the check can fail. A crash,
# a time-out or any other failure of either run fails the target.
SLAVE_RESET_DIR := build/slave_reset
SLAVE_RESET_BENCH := tests/slave_reset/prc_ahb_slave_tb.sv
SLAVE_RESET_RUNS = release-1.2:$(ECO_COPY)/rtl:6:PASS release-1.0:rtl:1:FAIL

.PHONY: bench-slave-reset
bench-slave-reset: eco-copy
	@mkdir -p $(SLAVE_RESET_DIR)
	@status=0; \
	for run in $(SLAVE_RESET_RUNS); do \
	    IFS=: read name source bits expected <<< "$$run"; \
	    log=$(SLAVE_RESET_DIR)/$$name.log; \
	    printf '%s\n' --timescale 1ns/1ps +define+REQUEST_DATA_BITS=$$bits \
	        $$source/prc_ahb_slave.v $$source/prc_sync.v $(SLAVE_RESET_BENCH) > $(SLAVE_RESET_DIR)/$$name.f; \
	    timeout 600 taskset -c $(BENCH_CPUS) $(call simulate,$(SLAVE_RESET_DIR)/$$name.f,prc_ahb_slave_tb,$(BENCH_SEED)) \
	        +seed=$(BENCH_SEED) > $$log 2>&1; \
	    exit_code=$$?; \
	    verdict=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$expected = PASS ]; then \
	        detail=$$(grep -m 1 'comparisons' $$log | sed 's/^window: //'); \
	        [ $$exit_code = 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	    else \
	        detail=$$(grep -m 1 '^miss: edge' $$log | sed 's/^miss: //'); \
	        [ $$exit_code = 0 ] && [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$detail" ] || status=1; \
	    fi; \
	    printf '%-12s %-11s expected BENCH %s, exit %s, %s\n' $$name "$$verdict" $$expected $$exit_code "$$detail"; \
	done; \
	exit $$status

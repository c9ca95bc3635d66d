# Flat timing of lpm_top with its tiles

FLAT_TIMING_OUT  := build/flat_timing
FLAT_TIMING_CASE := tests/cases/flat_timing
FLAT_CASE_OUT    := $(FLAT_TIMING_OUT)/case
FLAT_TILE_FINAL  := build/lpm_tile/results/asap7/lpm_tile/eco

.PHONY: flat-timing flat-timing-case

flat-timing:
	scripts/flat_timing.sh

# Bad inputs
# A missing tile SPEF must stop the run before any timing. A tile SPEF
# without one lane net must fail a full run on its annotation. The
# second case needs the routed tile and top, and fails while they are missing.
flat-timing-case:
	@mkdir -p $(FLAT_CASE_OUT)
	@FLAT_OUT=$(FLAT_CASE_OUT)/missing FLAT_RUNS=func:slow FLAT_TILE_SPEF=$(FLAT_CASE_OUT)/absent.spef \
		scripts/flat_timing.sh > $(FLAT_CASE_OUT)/missing.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^missing input $(FLAT_CASE_OUT)/absent.spef" $(FLAT_CASE_OUT)/missing/report.txt \
		&& tail -n 1 $(FLAT_CASE_OUT)/missing/report.txt | grep -qx "FLAT TIMING FAIL"; then \
		echo "flat-timing-case: missing tile SPEF failed as expected"; \
	else \
		echo "flat-timing-case: missing tile SPEF gave status $$status, see $(FLAT_CASE_OUT)/missing.log" >&2; exit 1; \
	fi
	@spef=$(FLAT_TILE_FINAL)/6_final.spef; \
	[ -f $$spef ] || spef=$(FLAT_TIMING_OUT)/views/lpm_tile.spef; \
	[ -f $$spef ] || { echo "flat-timing-case: no routed tile SPEF to remove a net from" >&2; exit 1; }; \
	net=$$(cat $(FLAT_TIMING_CASE)/removed_net.txt); \
	awk -v net="$$net" -f $(FLAT_TIMING_CASE)/remove_net.awk $$spef > $(FLAT_CASE_OUT)/removed_net.spef || exit 1; \
	FLAT_OUT=$(FLAT_CASE_OUT)/removed_net FLAT_RUNS=func:slow FLAT_TILE_SPEF=$(FLAT_CASE_OUT)/removed_net.spef \
		scripts/flat_timing.sh > $(FLAT_CASE_OUT)/removed_net.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "result FAIL: .*partially unannotated drivers" $(FLAT_CASE_OUT)/removed_net/report.txt \
		&& grep -q "partially unannotated driver .*, load u_tile_[0-3]/" $(FLAT_CASE_OUT)/removed_net/report.txt \
		&& tail -n 1 $(FLAT_CASE_OUT)/removed_net/report.txt | grep -qx "FLAT TIMING FAIL"; then \
		echo "flat-timing-case: tile SPEF without $$net failed as expected"; \
	else \
		echo "flat-timing-case: tile SPEF without $$net gave status $$status, see $(FLAT_CASE_OUT)/removed_net.log" >&2; exit 1; \
	fi

# SIGN-OFF
# Included by the Makefile. Brings both levels to GDS and their views, then runs the sign-off command on
# each and every own check that covers a target the command does not measure. Every step runs even after
# an earlier one failed, and the closing line counts them. Run it from a clean checkout.

SIGNOFF_OUT := build/signoff
# The partition's run goes beside the own checks, and the top's alone afterwards: two sign-off runs at
# once ran out of memory on this 48 GB machine, and the top's check of the levels reads the partition's
# finished run.
SIGNOFF_JOBS ?= 8
SIGNOFF_PORT_JOBS ?= 6
SIGNOFF_FLAGS ?=

# The own checks must still reject their faulty inputs.
signoff_rejects = $(MAKE) checks_reject_scan && $(MAKE) checks_reject_timing && $(MAKE) checks_reject_slew && $(MAKE) checks_reject_equiv && \
  $(MAKE) checks_reject_models && $(MAKE) checks_reject_handoff && \
  $(ci_rejects)

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); passed=0; failed=0; \
	step() { name=$$1; shift; echo "=== $$name"; \
	  if "$$@" > $(SIGNOFF_OUT)/$$name.log 2>&1; then passed=$$((passed + 1)); tail -3 $(SIGNOFF_OUT)/$$name.log; echo "PASS $$name"; \
	  else failed=$$((failed + 1)); tail -30 $(SIGNOFF_OUT)/$$name.log; echo "FAIL $$name"; fi; }; \
	step port_layout $(MAKE) LEVEL=mtna_port THREADS=8 gds views final_check picture; \
	step top_layout $(MAKE) LEVEL=mtna_top THREADS=8 REBUILD_PORT=0 gds views final_check picture; \
	rm -f $(SIGNOFF_OUT)/port_signoff.status; \
	{ signoff run signoff/mtna_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mtna_port \
	    > $(SIGNOFF_OUT)/port_signoff.log 2>&1; echo $$? > $(SIGNOFF_OUT)/port_signoff.status; } & port_signoff=$$!; \
	step port_scan_shift $(MAKE) LEVEL=mtna_port scan_shift; \
	step top_scan_shift $(MAKE) LEVEL=mtna_top scan_shift; \
	step port_four_state $(MAKE) LEVEL=mtna_port four_state; \
	step top_four_state $(MAKE) LEVEL=mtna_top four_state; \
	step flat_timing $(MAKE) flat_timing; \
	step clock_tree $(MAKE) clock_tree; \
	step clock_slew $(MAKE) clock_slew; \
	step crossing_report $(MAKE) crossing_report; \
	step port_compare_models $(MAKE) LEVEL=mtna_port compare_models; \
	step top_compare_models $(MAKE) LEVEL=mtna_top compare_models; \
	step port_floorplan $(call ci_floorplan,mtna_port,); \
	step top_floorplan $(call ci_floorplan,mtna_top,$(CI_TOP_LEFS)); \
	step port_slvt python3 scripts/count_slvt.py build/mtna_port/11_fill.def; \
	step top_slvt python3 scripts/count_slvt.py build/mtna_top/11_fill.def; \
	step port_equiv $(MAKE) LEVEL=mtna_port THREADS=8 equiv; \
	step top_equiv $(MAKE) LEVEL=mtna_top THREADS=8 REBUILD_PORT=0 equiv; \
	step rejects sh -c '$(signoff_rejects)'; \
	wait $$port_signoff; echo "=== port_signoff"; \
	if test "$$(cat $(SIGNOFF_OUT)/port_signoff.status 2>/dev/null)" = 0; then passed=$$((passed + 1)); \
	  tail -3 $(SIGNOFF_OUT)/port_signoff.log; echo "PASS port_signoff"; \
	else failed=$$((failed + 1)); tail -30 $(SIGNOFF_OUT)/port_signoff.log; echo "FAIL port_signoff"; fi; \
	step top_signoff signoff run signoff/mtna_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mtna_top; \
	step top_ir_map $(MAKE) ir_map; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The top's static drop over the die, drawn from the sign-off run's IR analysis: VDD above, VSS below,
# blue for no drop and red at the top's share of 1.5%.
.PHONY: ir_map
ir_map:
	python3 scripts/ir_map.py --vdd $(SIGNOFF_OUT)/mtna_top/ir/VDD.voltage.csv --vss $(SIGNOFF_OUT)/mtna_top/ir/VSS.voltage.csv \
	  --limit 1.5 --png runs/mtna_top_ir.png

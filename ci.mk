# CONTINUOUS INTEGRATION
# Included by the Makefile. Every step runs even after an earlier one failed,
# and the closing line counts them.

FLOW_HOME ?= /opt/orfs/flow
CI_OUT := build/ci
CI_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CI_TECH_LEF := --lef $(CI_KIT_LEF)/asap7_tech_1x_201209.lef
CI_CELL_LEFS := $(foreach tag,R L SL,--lef $(CI_KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CI_TOP_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46
CI_TOP_LEFS := $(foreach macro,$(CI_TOP_MACROS),--lef $(CI_KIT_LEF)/$(macro).lef) --lef build/mtna_port/views/mtna_port.lef

# Starting utilization is judged after the scan swap, everything else on the placed design.
ci_floorplan = python3 scripts/check_floorplan.py --level $(1) --def build/$(1)/7_place.def \
  --start-def build/$(1)/3_scan.def --settings flow/$(1)/settings.tcl --limits signoff/$(1).limits.toml \
  --pending signoff/pending $(CI_TECH_LEF) $(CI_CELL_LEFS) $(2)

# The own checks must still reject the faulty inputs kept for them.
ci_rejects = ! python3 scripts/check_floorplan.py --level mtna_port --def tests/cases/floorplan_bad_port.def \
    --start-def tests/cases/floorplan_bad_port.def --settings tests/cases/floorplan_bad_settings.tcl \
    --limits signoff/mtna_port.limits.toml --pending signoff/pending $(CI_TECH_LEF) $(CI_CELL_LEFS) \
    --lef $(CI_KIT_LEF)/fakeram_256x64.lef && \
  ! python3 scripts/check_floorplan.py --level mtna_top --def tests/cases/floorplan_bad_top.def \
    --start-def tests/cases/floorplan_bad_top.def --settings flow/mtna_top/settings.tcl \
    --limits signoff/mtna_top.limits.toml --pending signoff/pending $(CI_TECH_LEF) $(CI_CELL_LEFS) \
    --lef tests/cases/floorplan_bad_partition.lef --lef $(CI_KIT_LEF)/fakeram_256x64.lef && \
  ! python3 scripts/check_floorplan.py --level mtna_port --def build/mtna_port/7_place.def \
    --start-def build/mtna_port/3_scan.def --settings flow/mtna_port/settings.tcl \
    --limits signoff/mtna_port.limits.toml --pending tests/cases/pending_stale_utilization $(CI_TECH_LEF) $(CI_CELL_LEFS) && \
  ! python3 scripts/count_slvt.py tests/cases/slvt_bad.v

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	step() { name=$$1; shift; echo "=== $$name"; \
	  if "$$@" > $(CI_OUT)/$$name.log 2>&1; then passed=$$((passed + 1)); tail -3 $(CI_OUT)/$$name.log; echo "PASS $$name"; \
	  else failed=$$((failed + 1)); tail -30 $(CI_OUT)/$$name.log; echo "FAIL $$name"; fi; }; \
	step port_function signoff run signoff/mtna_port.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/port_function; \
	step top_function signoff run signoff/mtna_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function; \
	step port_flow $(MAKE) LEVEL=mtna_port THREADS=8 gds views final_check; \
	step top_flow $(MAKE) LEVEL=mtna_top THREADS=8 REBUILD_PORT=0 gds final_check; \
	step port_early signoff run signoff/mtna_port.toml --early build/mtna_port/7_place.def --out $(CI_OUT)/port_early; \
	step top_early signoff run signoff/mtna_top.toml --early build/mtna_top/7_place.def --out $(CI_OUT)/top_early; \
	step port_floorplan $(call ci_floorplan,mtna_port,); \
	step top_floorplan $(call ci_floorplan,mtna_top,$(CI_TOP_LEFS)); \
	step port_slvt python3 scripts/count_slvt.py build/mtna_port/7_place.def; \
	step top_slvt python3 scripts/count_slvt.py build/mtna_top/7_place.def; \
	step port_equiv $(MAKE) LEVEL=mtna_port THREADS=8 equiv; \
	step top_equiv $(MAKE) LEVEL=mtna_top THREADS=8 REBUILD_PORT=0 equiv; \
	step checks_reject sh -c '$(ci_rejects)'; \
	step checks_reject_equiv $(MAKE) checks_reject_equiv; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

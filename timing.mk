# FLAT TIMING CHECKS
# Included by the Makefile. The routed top and the routed partition are timed
# as one design, every partition copy with its own parasitics. Each mode and
# corner runs in a session of its own, every session runs even after an
# earlier one failed, and the target fails if any did.

TIMING_CHECKS ?= $(CURDIR)/build/mtna_top/checks
TIMING_TOP_NETLIST ?= $(CURDIR)/build/mtna_top/mtna_top.v
TIMING_TOP_SPEF ?= $(CURDIR)/build/mtna_top/mtna_top.spef
TIMING_PORT_NETLIST ?= $(CURDIR)/build/mtna_port/mtna_port.v
TIMING_PORT_SPEF ?= $(CURDIR)/build/mtna_port/mtna_port.spef
TIMING_SDC_PREFIX ?= $(CURDIR)/constraints/mtna_top.flat
# A session that hangs is ended and counts as failed.
TIMING_TIME_LIMIT ?= 3600

TIMING_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46
TIMING_LIBS_slow = $(call kit_libs,SS) $(TIMING_MACROS:%=$(LIB_DIR)/%.lib)
TIMING_LIBS_fast = $(call kit_libs,FF) $(TIMING_MACROS:%=$(LIB_DIR)/%.lib)

# Arguments: script, mode, corner, report folder.
timing_session = TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_REPORT_DIR=$(4) \
  TIMING_LIBS="$(TIMING_LIBS_$(3))" TIMING_SDC=$(TIMING_SDC_PREFIX).$(2).sdc \
  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
  TIMING_PORT_NETLIST=$(TIMING_PORT_NETLIST) TIMING_PORT_SPEF=$(TIMING_PORT_SPEF) \
  timeout $(TIMING_TIME_LIMIT) $(PNR_CMD) scripts/$(1).tcl > $(4)/$(1).$(2).$(3).log 2>&1

# Arguments: script, mode, corner.
timing_step = if $(call timing_session,$(1),$(2),$(3),$(TIMING_CHECKS)); then echo "PASS $(1) $(2) $(3)"; \
  else failed=1; grep -E '^(FAIL|Error)' $(TIMING_CHECKS)/$(1).$(2).$(3).log | head -20; echo "FAIL $(1) $(2) $(3)"; fi;

# Arguments: script, modes, corners.
timing_sessions = mkdir -p $(TIMING_CHECKS); failed=0; \
  $(foreach mode,$(2),$(foreach corner,$(3),$(call timing_step,$(1),$(mode),$(corner)))) \
  test $$failed -eq 0

.PHONY: flat_timing clock_tree clock_slew clock_slew_port clock_slew_top crossing_report checks_reject_timing checks_reject_slew

flat_timing:
	@$(call timing_sessions,flat_timing,func shift,slow fast)

# The clock trees are those of the functional clocks; test_clk has no target.
clock_tree:
	@$(call timing_sessions,clock_tree,func,slow fast)

# The partition is judged alone with its own constraints, the top flat with every partition copy.
# Both levels run even when the first fails.
clock_slew_port: export TIMING_LEVEL := mtna_port
clock_slew_port: TIMING_SDC_PREFIX := $(CURDIR)/constraints/mtna_port
clock_slew_port: TIMING_CHECKS := $(CURDIR)/build/mtna_port/checks
clock_slew_top: export TIMING_LEVEL := mtna_top
clock_slew_port clock_slew_top:
	@$(call timing_sessions,clock_slew,func shift,slow fast)

clock_slew:
	@failed=0; $(MAKE) --no-print-directory clock_slew_port || failed=1; \
	$(MAKE) --no-print-directory clock_slew_top || failed=1; test $$failed -eq 0

# The table of both corners is written even when a corner fails, since it is a hand-off item.
crossing_report:
	@{ $(call timing_sessions,crossings,func,slow fast); }; sessions=$$?; \
	python3 scripts/crossing_table.py $(TIMING_CHECKS)/crossings.func.slow.tsv $(TIMING_CHECKS)/crossings.func.fast.tsv \
	  > $(TIMING_CHECKS)/crossing_report.txt; table=$$?; \
	cat $(TIMING_CHECKS)/crossing_report.txt; test $$sessions -eq 0 && test $$table -eq 0

# REJECTS
# Each check must fail on the faulty design kept for it, and for the reason
# named beside it. The design is a top of eight partitions of a few cells.
TIMING_CASES := $(CURDIR)/tests/cases
TIMING_REJECTS := $(CURDIR)/build/h2/rejects
timing_case = TIMING_TOP_NETLIST=$(TIMING_CASES)/timing_bad_top.v TIMING_TOP_SPEF=$(TIMING_CASES)/timing_bad_top.spef \
  TIMING_PORT_NETLIST=$(TIMING_CASES)/timing_bad_port.v TIMING_PORT_SPEF=$(TIMING_CASES)/timing_bad_port.spef \
  TIMING_SDC=$(TIMING_CASES)/timing_bad.sdc TIMING_MODE=func TIMING_CORNER=slow TIMING_REPORT_DIR=$(TIMING_REJECTS) \
  TIMING_LIBS="$(TIMING_LIBS_slow)"

# Arguments: name, script, settings that differ from the case, reason expected.
timing_reject = echo "=== $(1)"; \
  if env $(timing_case) $(3) timeout $(TIMING_TIME_LIMIT) $(PNR_CMD) scripts/$(2).tcl > $(TIMING_REJECTS)/$(1).log 2>&1; then \
    echo "$(1): passed a faulty input"; failed=1; \
  elif grep -q -E '$(4)' $(TIMING_REJECTS)/$(1).log; then grep -E '$(4)' $(TIMING_REJECTS)/$(1).log | head -3; \
  else echo "$(1): failed, but not with '$(4)'"; failed=1; fi

checks_reject_timing:
	@mkdir -p $(TIMING_REJECTS); failed=0; \
	$(call timing_reject,setup,flat_timing,,FAIL core_clk: setup WNS); \
	$(call timing_reject,unconstrained,flat_timing,,FAIL constraints: unconstrained endpoint stray_out); \
	$(call timing_reject,unannotated,flat_timing,,FAIL annotation: [0-9]+ unannotated drivers with loads); \
	$(call timing_reject,missing_spef,flat_timing,TIMING_TOP_SPEF=$(TIMING_CASES)/timing_absent.spef,cannot read .*timing_absent.spef); \
	$(call timing_reject,insertion,clock_tree,,FAIL core_clk: insertion); \
	$(call timing_reject,one_bit,crossings,,FAIL u_port0/u_fifo.wr_gray: only 1 bit); \
	$(call timing_reject,unsynchronized,crossings,,FAIL u_port0/u_fifo.rd_gray: no synchronizer); \
	$(call timing_reject,spread,crossings,,FAIL u_skewed.wr_gray: spread); \
	echo "=== crossing_table"; \
	if python3 scripts/crossing_table.py $(TIMING_CASES)/timing_bad_crossings.tsv $(TIMING_CASES)/timing_bad_crossings.tsv > $(TIMING_REJECTS)/crossing_table.log 2>&1; then \
	  echo "crossing_table: passed a faulty input"; failed=1; else tail -2 $(TIMING_REJECTS)/crossing_table.log; fi; \
	test $$failed -eq 0

# The slew check at both levels: a slow clock edge, a tree buffer without parasitics, an SDC without a
# clock-path limit, a missing SPEF.
checks_reject_slew:
	@mkdir -p $(TIMING_REJECTS); failed=0; \
	$(call timing_reject,slew_top,clock_slew,TIMING_LEVEL=mtna_top TIMING_SDC=$(TIMING_CASES)/clock_slew_bad.sdc,FAIL core_clk: [0-9]+ pins over 60 ps); \
	$(call timing_reject,slew_port,clock_slew,TIMING_LEVEL=mtna_port TIMING_SDC=$(TIMING_CASES)/clock_slew_bad.sdc,FAIL core_clk: [0-9]+ pins over 60 ps); \
	$(call timing_reject,slew_unannotated,clock_slew,TIMING_LEVEL=mtna_port TIMING_SDC=$(TIMING_CASES)/clock_slew_bad.sdc TIMING_PORT_NETLIST=$(TIMING_CASES)/clock_slew_bad_port.v,FAIL port_rx_clk: driver port_clock_buffer/Y has no parasitics); \
	$(call timing_reject,slew_no_limit,clock_slew,TIMING_LEVEL=mtna_top,FAIL core_clk: the SDC sets no clock-path slew limit); \
	$(call timing_reject,slew_missing_spef,clock_slew,TIMING_LEVEL=mtna_port TIMING_PORT_SPEF=$(TIMING_CASES)/timing_absent.spef,cannot read .*timing_absent.spef); \
	test $$failed -eq 0

# MODEL COMPARISON
# Each corner's Liberty model of a level against the routed level and that corner's SPEF, in a session
# of its own in the router's shell, whose delay calculation is the one that wrote the model. Every corner
# runs even after an earlier one failed.
COMPARE_DIR = $(BUILD)/checks/compare_models
# Slews and load between the models' table points (ps, fF)
COMPARE_SLEW := 30
COMPARE_LOAD := 10
# Both sides read one extraction, so only the round trip through SPEF and the delay calculation differ (ps).
COMPARE_EXTRACTION_TOLERANCE := 1.0
COMPARE_LIBS_slow = $(SLOW_LIBS)
COMPARE_LIBS_typical = $(TYPICAL_LIBS)
COMPARE_LIBS_fast = $(FAST_LIBS)
COMPARE_BLOCKS_slow = $(BLOCK_SLOW_LIBS)
COMPARE_BLOCKS_typical = $(BLOCK_TYPICAL_LIBS)
COMPARE_BLOCKS_fast = $(BLOCK_FAST_LIBS)

# Arguments: design, corner, model, libraries, netlist, SPEF, SDC, work folder, a slew of its own if any,
# and the models of the hardened blocks inside.
compare_session = mkdir -p $(8) && COMPARE_TOP=$(1) COMPARE_CORNER=$(2) COMPARE_MODEL=$(3) COMPARE_LIBS="$(4)" \
  COMPARE_BLOCK_MODELS="$(10)" \
  COMPARE_NETLIST=$(5) COMPARE_SPEF=$(6) COMPARE_SDC=$(7) COMPARE_WORK=$(8) COMPARE_SLEW=$(or $(9),$(COMPARE_SLEW)) \
  COMPARE_LOAD=$(COMPARE_LOAD) COMPARE_EXTRACTION_TOLERANCE=$(COMPARE_EXTRACTION_TOLERANCE) \
  timeout $(TIMING_TIME_LIMIT) $(PNR_CMD) scripts/compare_models.tcl > $(8)/compare_models.log 2>&1

compare_step = if $(call compare_session,$(LEVEL),$(1),$(BUILD)/views/$(LEVEL).$(1).lib,$(COMPARE_LIBS_$(1)),$(BUILD)/views/$(LEVEL).v,$(BUILD)/views/$(LEVEL).$(1).spef,$(BUILD)/views/$(LEVEL).func.sdc,$(COMPARE_DIR)/$(1),,$(COMPARE_BLOCKS_$(1))); \
  then grep -E '^(note|PASS|.* worst )' $(COMPARE_DIR)/$(1)/compare_models.log; \
  else failed=1; grep -E '(FAIL|cannot read|^Error|^note|.* worst )' $(COMPARE_DIR)/$(1)/compare_models.log | head -40; echo "FAIL compare_models $(LEVEL) $(1)"; fi;

.PHONY: compare_models checks_reject_models

compare_models:
	@failed=0; $(foreach corner,slow typical fast,$(call compare_step,$(corner))) test $$failed -eq 0

# The small partition of the timing cases with its own model, in which one arc is 20 ps off. Its clock pins
# lie straight on register pins, so it is read at a table point (20 ps), where the rest of its model agrees.
checks_reject_models:
	@mkdir -p $(TIMING_REJECTS); echo "=== models"; \
	if $(call compare_session,mtna_port,slow,$(TIMING_CASES)/models_bad_port.lib,$(TIMING_LIBS_slow),$(TIMING_CASES)/timing_bad_port.v,$(TIMING_CASES)/timing_bad_port.spef,$(TIMING_CASES)/models_bad.sdc,$(TIMING_REJECTS)/models,20); then \
	  echo "models: passed a faulty input"; exit 1; fi; \
	grep -E '^dout output_max rise .* FAIL$$' $(TIMING_REJECTS)/models/compare_models.log && \
	grep '^FAIL mtna_port slow: 1 of ' $(TIMING_REJECTS)/models/compare_models.log

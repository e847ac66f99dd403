# EQUIVALENCE
# Included by the Makefile after the kit and design settings. The last netlist of the flow,
# written by the fill stage, is proved against the RTL, with the hints of its own synthesis run.

EQUIV_NETLIST ?= $(BUILD)/$(LEVEL).v
EQUIV_HINTS ?= $(BUILD)/hints
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_REJECT_DIR ?= $(BUILD)/equiv_reject
EQUIV_BUDGET ?= 3600

# Both levels read arrays past their end (SV-276), where the RTL gives x and the netlist any
# value, so an x of the reference may take any value. The script falls back to free where the
# reference has no such x.
EQUIV_GOLDEN_X ?= dont_care

EQUIV_CLOCKS_mtna_port := core_clk tx_clk port_rx_clk test_clk
EQUIV_CLOCKS_mtna_top := core_clk tx_clk apb_clk test_clk $(foreach port,0 1 2 3 4 5 6 7,port$(port)_rx_clk) mtn0_rx_clk mtn1_rx_clk

# The partition is a box at the top and the macros are compared at their pins, so the
# partition's timing model stays out of the libraries.
EQUIV_LIBS := $(filter-out $(BLOCK_SLOW_LIBS),$(SLOW_LIBS))
EQUIV_BOXES := $(BLACKBOXES) $(MACROS)

# Scan chains are stitched after synthesis, where the RTL ties scan_out low.
equiv_run = python3 tools/equiv.py --synth-tool $(SYNTH_TOOL) --equiv-tool $(EQUIV_TOOL) \
  --threads $(THREADS) --budget $(EQUIV_BUDGET) --golden-x $(EQUIV_GOLDEN_X) \
  --lib $(EQUIV_LIBS) --remove-port scan_out --constant scan_en=0 test_mode=0

.PHONY: equiv checks_reject_equiv
equiv: $(EQUIV_NETLIST)
	$(equiv_run) --work $(EQUIV_DIR) --top $(LEVEL) --netlist $(EQUIV_NETLIST) --hints $(EQUIV_HINTS) \
	  --clock $(EQUIV_CLOCKS_$(LEVEL)) --blackbox $(EQUIV_BOXES) --include rtl --rtl $(RTL_FILES)

# The reject case has one gate changed, so the check must end in a difference (exit 1).
# A refusal or a crash there does not count as a rejection.
EQUIV_REJECT_CASE := tests/cases/equiv_bad
checks_reject_equiv:
	@$(equiv_run) --work $(EQUIV_REJECT_DIR) --top equiv_bad --netlist $(EQUIV_REJECT_CASE)/equiv_bad.v \
	  --clock clk test_clk --rtl $(EQUIV_REJECT_CASE)/equiv_bad.sv; status=$$?; \
	if [ $$status -eq 1 ]; then echo "checks_reject_equiv: PASS, the changed gate was found"; \
	else echo "checks_reject_equiv: FAIL, exit $$status where a difference (exit 1) was due"; exit 1; fi

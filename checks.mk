# OWN CHECKS
# Included by the Makefile after tools/tools.mk. Each target fails when an input is missing.

FLOW_HOME ?= /opt/orfs/flow
CHECK_JOBS ?= 4
CHECK_TIMEOUT ?= 3600
CHECKS_DIR = $(BUILD)/checks
REJECT_DIR = $(CURDIR)/build/checks/reject

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(CELL_MODEL_DIR)/empty.v tests/four_state/asap7_seq.v

# SCAN SHIFT
# At the partition the top's root muxes are outside, so core_clk and tx_clk carry test_clk as well.
SCAN_CLOCKS_mtna_port := test_clk core_clk tx_clk
SCAN_CLOCKS_mtna_top := test_clk
SCAN_NETLISTS_mtna_port = $(BUILD)/mtna_port.v
SCAN_NETLISTS_mtna_top = $(BUILD)/mtna_top.v $(PORT_BUILD)/mtna_port.v
SCAN_MODELS_mtna_port :=
SCAN_MODELS_mtna_top = $(sort $(wildcard macros/*.sv))

scan_shift_run = python3 scripts/scan_shift.py --level $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --models ,$(CELL_MODELS) $(3)) $(addprefix --clock ,$(4)) --work $(5) \
  --jobs $(CHECK_JOBS) --timeout $(CHECK_TIMEOUT)

.PHONY: scan_shift four_state four_state_gates checks_reject_scan checks_reject_handoff

scan_shift:
	@mkdir -p $(CHECKS_DIR)
	$(call scan_shift_run,$(LEVEL),$(SCAN_NETLISTS_$(LEVEL)),$(SCAN_MODELS_$(LEVEL)),$(SCAN_CLOCKS_$(LEVEL)),$(CHECKS_DIR)/scan_shift) \
	  --stitch-report $(BUILD)/reports/scan_chains.txt

# FOUR-STATE RESET
# A run counts only when the bench reaches its closing PASS line.
four_state_run = mkdir -p $(dir $(2)) && { test -f $(1) || { echo "FAIL four_state: missing $(1)"; exit 1; }; } && \
  { FLOW_HOME=$(FLOW_HOME) timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(3) -f $(1) --top tb > $(2) 2>&1; status=$$?; \
    cat $(2); test $$status -eq 0 && grep -q '^PASS ' $(2); }

four_state:
	@$(call four_state_run,tests/four_state/$(LEVEL).f,$(CHECKS_DIR)/four_state.log,)

# The synthesized partition, with L and SL cells simulated by the RVT model of the same function
GATE_NETLIST = $(CHECKS_DIR)/four_state_gates/1_synth.v
GATE_FILES = $(CHECKS_DIR)/four_state_gates/files.f

four_state_gates:
	@test "$(LEVEL)" = mtna_port || { echo "FAIL four_state_gates: the partition only"; exit 1; }
	@test -f $(BUILD)/1_synth.v || { echo "FAIL four_state_gates: missing $(BUILD)/1_synth.v"; exit 1; }
	@mkdir -p $(dir $(GATE_NETLIST))
	sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(BUILD)/1_synth.v > $(GATE_NETLIST)
	{ echo rtl/mtna_pkg.sv; for model in $(CELL_MODELS); do echo "-v $$model"; done; \
	  echo $(GATE_NETLIST); echo tests/four_state/mtna_port_tb.sv; } > $(GATE_FILES)
	@$(call four_state_run,$(GATE_FILES),$(CHECKS_DIR)/four_state_gates.log,$(SIM_GATE_OPTIONS))

# REJECTS
# Both checks must still fail on the faulty inputs kept for them, each with its own message.
checks_reject_scan:
	@mkdir -p $(REJECT_DIR)
	! $(call scan_shift_run,scan_case,tests/cases/scan_bad_fork.v,,test_clk,$(REJECT_DIR)/scan_fork) > $(REJECT_DIR)/scan_fork.log 2>&1
	grep '^FAIL scan_case: chain forks' $(REJECT_DIR)/scan_fork.log
	! $(call scan_shift_run,scan_case,tests/cases/scan_bad_enable.v,,test_clk,$(REJECT_DIR)/scan_enable) > $(REJECT_DIR)/scan_enable.log 2>&1
	grep '^FAIL chain 1: first wrong cycle' $(REJECT_DIR)/scan_enable.log
	! FLOW_HOME=$(FLOW_HOME) timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f tests/cases/four_state_bad_port.f --top tb > $(REJECT_DIR)/four_state.log 2>&1
	grep 'unknown control output tx_ctrl' $(REJECT_DIR)/four_state.log

# The hand-off SDC check of the views target must fail on an SDC that sources a file and on one with an
# exception that has no reason.
checks_reject_handoff:
	@mkdir -p $(REJECT_DIR)
	! { $(call check_handoff_sdc,tests/cases/handoff_bad_source.sdc,func); } > $(REJECT_DIR)/handoff_source.log
	grep 'source /opt/signoff/sdc.tcl' $(REJECT_DIR)/handoff_source.log
	! { $(call check_handoff_sdc,tests/cases/handoff_bad_reason.sdc,func); } > $(REJECT_DIR)/handoff_reason.log
	grep '^no reason: set_max_delay' $(REJECT_DIR)/handoff_reason.log
